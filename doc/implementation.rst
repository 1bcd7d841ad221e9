Implementation
==============

Delphinus-MOD is built at two levels. The top, ``delphinus_mod``, holds the
pattern reader, the mapper, the symbol timing, the register port, the MBIST
engine and the through bus. Four copies of the hardened partition
``filter_lane`` (``u_lane0`` to ``u_lane3``, west to east) compute the samples.
This page gives the floorplan, the clocks, the timing budgets, the power grid
and the test structure of both levels, with the arithmetic behind their sizes.

The figures below come from the kit's files and from the targets of the
requirements. Sizes that rest on estimated cell counts are marked as estimates.
They hold until the first full pass at RTL freeze replaces them.

.. list-table:: Kit figures used on this page
   :header-rows: 1

   * - Item
     - Figure
   * - SRAM ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78 um (93,181 um2), signal pins on Metal2 along its south
       edge in R0, supply pins upright on Metal4
   * - SRAM read, ``A_CLK`` to ``A_DOUT``
     - 5.3 ns at the slow corner (1.08 V, 125 C)
   * - SRAM input hold
     - up to 1.05 ns on ``A_DIN`` and 0.85 ns on ``A_ADDR`` at the slow corner
   * - SRAM read energy
     - 49.6 pJ on ``A_CLK`` at the typical corner
   * - scan flip-flop ``sg13g2_sdfrbpq_1``
     - 63.5 um2, setup about 0.4 ns at the slow corner
   * - average logic gate
     - about 10 um2
   * - Metal3 and Metal5
     - horizontal, 0.42 um pitch
   * - TopMetal1 and TopMetal2
     - TopMetal1 upright, TopMetal2 horizontal

Floorplan of the lane
---------------------

A lane is a tall rectangle. Its four SRAMs are stacked one above the other, and
its logic lies in three bands between them. All lane ports are on the south
edge.

.. list-table:: Lane, south to north
   :header-rows: 1

   * - Row
     - Contents
     - Orientation
   * - port band
     - input registers, symbol select, final sum, output registers
     -
   * - ``I0`` (``u_bank_i0``)
     - I coefficients, taps 0 to 3
     - MX
   * - band A
     - taps 0 to 3 of both rails
     -
   * - ``Q0`` (``u_bank_q0``)
     - Q coefficients, taps 0 to 3
     - R0
   * - ``I1`` (``u_bank_i1``)
     - I coefficients, taps 4 and 5
     - MX
   * - band B
     - taps 4 and 5 of both rails
     -
   * - ``Q1`` (``u_bank_q1``)
     - Q coefficients, taps 4 and 5
     - R0

The SRAM's signal pins lie on its south edge in R0, so an SRAM in MX turns them
north. Each band therefore sits between an SRAM in MX below it and one in R0
above it, and faces the pins of both. Band A uses exactly the words of ``I0``
and ``Q0``, and band B those of ``I1`` and ``Q1``, so every SRAM output is
registered next to its pins and used in the band beside it. The SRAMs are
placed against one side of the lane. The column of about 120 um that they leave
free on the other side (906 - 784.48 um) carries band B's inputs and partial
sums to and from the port band.

The port band's edge carries 297 pins: 196 for the window and timing, 45 for
table writes, 19 for MBIST, 25 for samples, 10 for scan, and the clock and
reset. Over the lane's width of about 906 um that is about one pin every 3 um,
against a Metal2 pitch of 0.48 um.

Utilization is counted as standard cells and SRAMs over the core area, on the
final routed layout and without fill. The target is 53%.

Two flow settings of the lane keep cells out that the logic does not need
(records ``lane-area`` and ``lane-area-6``). The clock tree is built from
``sg13g2_buf_4``, 200 um apart at its root, where the tree builder left to
itself took ``sg13g2_buf_16`` for all of about 540 buffers (24,400 um2). After
global placement, one tie cell holds up to eight tied pins of cells within a
200 um bin, and up to four SRAM pins, binned by the pins' own positions
(``TIE_SHARE = 8 200 4``), where the flow's tie repair gave each of 2,165 pins
its own tie cell (15,713 um2). The placement density is 0.56, scaled down from
0.62 with the cells' area, since at higher densities the smaller logic drew
together and global routing overflowed. The top keeps one tie cell for each
pin and the tree builder's own buffers.

.. list-table:: Lane area (estimate)
   :header-rows: 1

   * - Item
     - Area
   * - 2,000 scan flip-flops at 63.5 um2
     - 127,000 um2
   * - 16,000 gates at about 10 um2
     - 160,000 um2
   * - clock tree and repair, 20%
     - 57,400 um2
   * - standard cells
     - about 345,000 um2
   * - four SRAMs at 93,181 um2
     - 372,700 um2
   * - cells and SRAMs
     - 717,700 um2
   * - core at 53%
     - about 1,354,000 um2

The lane's shape follows from the top's outline (see Floorplan of the top
below), which gives a lane of about 906 x 1,488 um, or 53.2% at these figures.
The four SRAMs take 475 um of its height and leave about 1,013 um for the three
bands.

The outline is an estimate. At RTL freeze, the cell area of the first full pass
(placed, with its clock tree and repair) replaces the 345,000 um2 above. The
lane's core is then sized again so that the final routed layout counts 53%,
the top follows from the 2:1 rule, and the outline joins the limits.

Floorplan of the top
--------------------

The top is a 2:1 rectangle. The four lanes stand in a row along its north side,
all in R0, with plain channels of at most 30 um between them and no cells in
the channels. The top's own logic fills a strip along the south edge, under all
four lanes.

With a lane of width *w* and height *h*, a strip of height *s*, channels of
30 um and about 20 um of margin on the west, east and north edges, the 2:1 rule
reads

    4 *w* + 3 x 30 + 2 x 20 = 2 (*h* + *s* + 20)

With *s* = 370 um this gives *w* = *h* / 2 + 162.5 um. Together with the lane's
core of about 1.35 mm2, that yields a lane of about 906 x 1,488 um and a top of
about 3,754 x 1,877 um (estimates).

Strip
~~~~~

The strip's height is set by its worst vertical cut, beside its centre, where
the wires to the two lanes on one side leave the symbol timing. Counted
conservatively, each lane is fed on wires of its own: 229 inputs (window and
timing 164, table write 45, MBIST 15, scan 4, reset 1) and 33 outputs (samples
25, MBIST flags 4, scan 4). Two lanes give 524 wires, the through bus adds 129,
and the remaining controls bring the count to about 670 long wires at ``SPAN`` = 6
(the plan's 730 was counted at ``SPAN`` = 8). Sharing the
window between the two lanes of one side would save up to 144 of them.

These wires run east to west on Metal3 and Metal5, at 0.42 um pitch, which is
about 238 tracks a layer for each 100 um of strip height. Metal3 is blocked over
the pattern SRAMs, and both layers also carry local routing and power, so half
of the tracks are counted as free for long wires. A strip of 370 um then offers
about 875 usable tracks for the 670 wires, 23% to spare. The wires alone need
about 282 um. That margin is tight, so the strip's height is set at global
route, and the lane's aspect ratio then follows from the 2:1 outline.

The four pattern SRAMs (``u_sram0`` to ``u_sram3`` in
``u_symbol_path.u_reader``) lie along the south edge in MX, so that their pins
face the logic above them. Two lie on each side of a central gap of about
570 um (3,754 - 4 x 784.48 - 2 x 20 um), which takes the south pins. The
register port, the symbol timing and the MBIST engine sit at the centre of the
strip, above the gap. The window leaves the symbol timing once and reaches each
lane's south edge through the strip.

The through bus runs the length of the strip. Its first register is at the west
end, and its second at the east end, where the sample registers also sit. The
two registers are about 3.7 mm apart, so the bus is buffered along the strip.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - south, in the central gap
     - ``clk``, ``rst_n``, register port, ``trig_in``, scan, MBIST
     - 131
   * - west, within the strip
     - ``thru_in_data``, ``thru_in_valid``
     - 129
   * - east, within the strip
     - ``thru_out_data``, ``thru_out_valid``, ``dac_data``, ``dac_valid``
     - 226

Each data pin lies next to the register that it feeds or that drives it. The
east edge has the most, 226 pins over the strip's 370 um, or one every 1.6 um.
The flow stands the east pins at 0.84 um and the west pins at 1.68 um, both
starting 12 um above the pattern SRAMs (see Routing and repair).

Clocks and resets
-----------------

The block has two clocks, asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - ``mbist``
   * - ``clk``
     - 7.5 ns
     - 40 ns
     - 7.5 ns
   * - ``reg_clk``
     - 40 ns
     - 40 ns
     - 40 ns

Clock uncertainty is 0.23 ns for setup and 0.05 ns for hold on both clocks in
every mode. Each mode fixes the test inputs by case analysis.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``mbist_mode``
     - What is timed
   * - ``func``
     - 0
     - 0
     - free
     - datapath, register port, through bus, the ``mbist_mode`` synchronizer
   * - ``shift``
     - 1
     - 1
     - 0
     - scan chains at 25 MHz on both clocks
   * - ``mbist``
     - 0
     - 0
     - 1
     - MBIST engine to every SRAM's BIST port at speed, register port

``mbist_mode`` is left free in ``func`` because software can start a memory
test at any time from the pin, so its synchronizer must be timed there. The
reason is given in full in Constraints.

The register port crosses into the core domain through a toggle handshake, with
address and data held stable while a request is pending. The crossing's bound
and its reason are written in Constraints.

Resets
~~~~~~

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain.
Each is asserted asynchronously and released through a two-stage synchronizer
(``reset_sync``) in the top, and ``test_mode`` bypasses both synchronizers so
that scan controls the resets directly. The lanes take the top's synchronized
core reset. Each end of the register handshake is reset by both resets together,
asserted asynchronously and released through its own domain's synchronizer, so
a reset pulse of any length clears both ends. The two through-bus registers
have no reset.

Both resets are asserted between clock edges, so a register that a reset
clears must not feed a register that it leaves, or that register's input
changes between edges. The design keeps two rules:

- Every register in the fan-in of an SRAM input pin has no reset. The pins
  then change only on ``clk`` edges, and a write already taken reaches the SRAM
  whole. These are the pattern reader's SRAM address, enable, write and data
  registers and its MBIST port registers, and in each lane ``table_write``,
  ``read_stage``, the table registers and the MBIST port registers.
  ``read_stage`` loads ``win_valid`` for the read enables alone; the lane's
  valid pipeline starts at ``valid_stage[1]``, which ``rst_n`` clears, so an
  input present while the lane is in reset starts a read but gives no sample.
- No register that ``rst_n`` alone clears takes its input from one that
  ``reg_rst_n`` clears. ``access_valid``, the strobe that carries out an
  access, has no reset and changes only on ``clk`` edges. A reset clears the
  handshake toggles, so it ends the next access, while an access already
  under way is carried out whole. The access's address, data and direction
  load from the held request in every cycle without an access, not on the
  synchronized toggle, so a reset near the edge that would take a request
  can drop the access but cannot split it.

The write decisions ``pat_we`` and ``tbl_we`` are registers without reset in
the register bank. Each is one bit that reads ``CTRL.PLAY`` and the MBIST
state, which ``rst_n`` clears, so at most this one bit can see its input
change near an edge when ``rst_n`` falls, and it settles within the cycle that
follows. The address, data and half that go with a write load on any write to
their range, from the port's registers, which change only on edges, so the
SRAM registers behind them take one consistent write or none. While MBIST runs,
the engine's command registers are cleared by ``rst_n`` and the SRAMs' MBIST
port registers follow them on the next edge. A reset during a run can then
change any word, which holds only test data at that time.

A third rule keeps a level from taking an input while it is in reset: no
register that a reset clears takes a register without reset that loads an
input port, since that register loads the input at the last edge of the reset
and hands it on at the first edge after it. The check accepts three such
registers in the lane, each by name with its reason: ``capture_i`` and
``capture_q``, the load enables of the read-data registers, whose words only a
valid stage or a compare stage passes on, and ``bist_fail``, which takes the
compare value only where a compare stage that ``rst_n`` clears is set.

``make reset-check`` reads the RTL of both levels with Yosys and checks the
three rules on every register. Its tests put an asynchronous reset back on the
lane's ``table_write`` and on ``access_valid`` and require the first two rules
to fail, and feed the lane's valid stages from ``read_stage`` and require the
third to fail on ``valid_stage``. A name in the accepted list that matches no
register, or no longer crosses, fails the check.

The check does not judge registers without reset that load together on a
signal that a reset changes, such as the access's address beside
``access_valid``, or the pattern reader's read address and enables, which
follow the fetch state that ``rst_n`` clears and can only start a read. Those
rest on the reasoning given here, and a simulation without delays cannot show
a race at the edge. The third rule looks through one register without reset
only, so a port input that passes two of them before a reset register is not
found, and an accepted name covers every bit of its vector.

SRAM clocks
~~~~~~~~~~~

Each SRAM's clock is taken from an earlier point of the tree than the flops
around it. At the slow corner the SRAM asks up to 1.05 ns of input hold, and a
neighbouring flop's clock-to-output gives about 0.45 ns of it. A clock about
0.5 ns early covers most of the rest, and hold buffers are added only for what
remains. The early clock also lengthens the read path's cycle by the same
amount. It costs the address path little, because the SRAM's input setup times
at the slow corner are negative. Plan this skew before the tree is built, and
check it at both corners.

Clock entry of the lanes
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's clock enters on its south edge. The lane's first clock buffers,
beside its clock pin, and the top's buffers that drive them are placed under
crossings of TopMetal2 and TopMetal1 straps, where the grid is strongest.
Under the power virus these buffers draw their current from the same straps as
the lane's multipliers and SRAMs.

Port registers of the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's input budgets count from its registers' mean clock arrival, with a
minimum input delay of 0, so a port register clocked after the mean needs a
delay cell for each bit. The lane's four SRAMs lie in two rows across nearly
its whole width, and the band south of the lowest row holds the clock pin and
every input port register. The tree builder reached that band from its
tree's centre through long branches, which placement's estimate read 0.4 to
0.5 ns faster than the routed wires (record ``lane-area-10``). The lane's
flow therefore keeps the band off the tree builder's tree
(``flow/lib/pre_cts.tcl``, ``flow/lib/clock.tcl``, ``hang_port_registers``):

- The registers that the ``win_*``, ``tbl_*`` and ``bist_*`` inputs reach
  through buffers (172) hang on a small tree of their own, a buffer for each
  eight registers and a buffer for each eight of those, fed by a chain of
  ``sg13g2_buf_4`` from the root buffer with the buffer count that brings
  them nearest 0.2 ns ahead of the other registers' mean at the slow corner
  without arriving after that target. Placement's estimate reads these
  chains early: in run ``release-7`` a chain 0.030 ns after its target left
  the ``window`` registers only 0.035 ns ahead of the mean once routed, and
  274 endpoints took hold cells. The paths that the port registers start
  have the setup to spare.
- The table's clock gate stays on the tree while it is built, so that its 45
  registers get a subtree of their own, and then moves to a chain of its own
  that brings them to the same target.
- The band's other registers (238) hang on a small tree of their own, 0.15 ns
  ahead of the mean (``SOUTH_BAND_LEAD``). They hold the window's fraction,
  which reaches every tap across the banks on the lane's longest paths, while
  the paths into the band had 0.75 ns of setup to spare in run
  ``release-10``. At the mean, the lane signed off at +0.069 ns of setup in
  that run, from ``low_fraction[1]`` to a tap of band B.

Each chain's first buffer stands beside the root buffer, so that the root
net's wire to it stays short under the antenna rule. The tree is built
without dummy loads, which only balanced its leaves (1,188 um2 in record
``lane-area-9``).

The tree builder balances the register tree's latency against the clock
gates' branches and puts delay buffers (``delaybuf_*``) ahead of the side it
estimates shorter. The lane's flow takes them out once the tree is built
(``remove_balancing_buffers``) and sets each early group itself, as above.
In run ``release-8`` one of them stood between the root buffer and the
register tree: it put the registers' mean arrival at 2.35 ns, later than the
read-data gates' registers (2.05 and 2.13 ns) that it was to match, and
global route read 0.84 ns in it. Without them, from the same placement, the
mean was 2.09 ns and the read-data gates' registers arrived 0.17 and 0.08 ns
after it at placement's estimate; they take the SRAMs' read data, whose
clock leads the mean by 0.8 ns.

Timing budgets
--------------

SRAM read path
~~~~~~~~~~~~~~

In lane cycle 2 the SRAM is read and its data registered at its pins.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - read, ``A_CLK`` to ``A_DOUT``, slow corner
     - 5.30
   * - 5% late derate on the read
     - 0.27
   * - clock derate on the branches that the SRAM and the flop do not share
     - 0.15
   * - wire to the flop beside the pins
     - 0.10
   * - flop setup
     - 0.40
   * - setup uncertainty
     - 0.23
   * - total
     - 6.45
   * - slack against 7.5 ns, before the early SRAM clock
     - 1.05

The derate, wire and setup figures are estimates for a flop placed beside the
pins. The early SRAM clock adds its skew to the slack.

Ports of the top
~~~~~~~~~~~~~~~~

The budgets of the requirements give the time outside the block. The rest of
the period, less the setup uncertainty, is left for the port's buffer, its wire
and the register beside the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - Budget outside
     - Inside
     - Inside, less 0.23 ns
   * - ``thru_in_``
     - 7.5 ns
     - 4.1 ns in
     - 3.4 ns
     - 3.17 ns
   * - ``thru_out_``
     - 7.5 ns
     - 3.0 ns out
     - 4.5 ns
     - 4.27 ns
   * - ``dac_``
     - 7.5 ns
     - 3.4 ns out
     - 4.1 ns
     - 3.87 ns
   * - ``trig_in``
     - 7.5 ns
     - 2.7 ns in
     - 4.8 ns
     - 4.57 ns
   * - ``reg_`` inputs
     - 40 ns
     - 18 ns in
     - 22 ns
     - 21.77 ns
   * - ``reg_ack``, ``reg_rdata``
     - 40 ns
     - 18 ns out
     - 22 ns
     - 21.77 ns

Every port has a register next to its pin, and the tightest, ``thru_in_``,
still leaves 3.17 ns for a buffer and a short wire. Inputs are driven by
``sg13g2_buf_2``, outputs load 20 fF, and budgets count from the clock's mean
arrival at the port registers.

Ports of the lane
~~~~~~~~~~~~~~~~~

The lane's port budgets follow from two paths of the top. The window path runs
from the broadcast register at the centre of the strip to each lane's input
registers, over up to about 1.9 mm for the far corners of lanes 0 and 3. The
sample path runs from each lane's output registers to the sample registers at
the east end, up to about 3.7 mm from lane 0. Every lane input is registered at
its port and every output comes from a register, so the lane needs only a
buffer and a short wire inside, and the top keeps most of the cycle for the
strip. The split and its SDC are derived in Constraints.

Power
-----

Grid of the lane
~~~~~~~~~~~~~~~~

The lane routes on Metal1 to TopMetal1. Its grid has Metal1 rails under the
cells, upright TopMetal1 straps 4 um wide at a 50 um pitch that are its supply
pins, and horizontal Metal5 straps over each SRAM that cross the SRAM's upright
Metal4 supply pins. The straps run the lane's full height, so that the top can
reach them at both ends.

Grid of the top
~~~~~~~~~~~~~~~

The top uses every layer and keeps TopMetal2 for power only. The supply comes
from five taps per rail on TopMetal2 at the die's north and south edges, at one
tenth, three tenths, five tenths, seven tenths and nine tenths of the width. At
each place VDD and VSS lie on opposite edges, and the edges alternate from one
place to the next. Each tap pin is 30 um wide at the die's edge and is centred
on the 5 nm grid.

.. list-table:: Supply taps of the frozen outline (die 3,920.64 um wide)
   :header-rows: 1

   * - Fraction of width
     - x
     - VDD
     - VSS
     - Lane at that x
   * - 1/10
     - 392.065 um
     - north
     - south
     - ``u_lane0``
   * - 3/10
     - 1,176.190 um
     - south
     - north
     - ``u_lane1``
   * - 5/10
     - 1,960.320 um
     - north
     - south
     - channel between ``u_lane1`` and ``u_lane2``
   * - 7/10
     - 2,744.450 um
     - south
     - north
     - ``u_lane2``
   * - 9/10
     - 3,528.575 um
     - north
     - south
     - ``u_lane3``

The grid delivers the supply to each lane at two rows of vias only. TopMetal2
bars run along the lanes' north ends, each a pair of 17 um straps 6 um apart
in a 40 um band (one 40 um bar would need slits), and are fed straight from
the north taps. A VSS feed bar, 24 um wide, covers the lanes' first two rows, with
VDD bars on either side joined to the lanes' VDD straps by fingers. The strip
has Metal1 rails, TopMetal1 straps 10 um wide at a 50 um pitch, TopMetal2
straps 15 um wide every 48 um for each net, and Metal5 straps over the pattern
SRAMs. The TopMetal1 and TopMetal2 ring lies 4 um outside the core. Between the
two rows of vias the top has no metal over a lane, so the current there runs in
the lane's own straps. The specification derives the widths and pitches from
the current and the shares.

IR-drop shares
~~~~~~~~~~~~~~

The limit is 2% of 1.2 V at 1.25 times the power virus's power. Static drop is
linear in current, so at the virus's own power the limit is 2% / 1.25 = 1.6%.
The drops of the two levels add, and the limit is shared out between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 1.2 V
   * - top, taps to each lane's TopMetal1 pins
     - 1.2%
     - 14.4 mV
   * - lane, its TopMetal1 pins to its cells
     - 0.4%
     - 4.8 mV
   * - both, at the virus's power
     - 1.6%
     - 19.2 mV

The top takes the larger share because its current crosses the die from ten
taps, while a lane's runs at most half its height in its own straps. The first
full pass measured 0.10% in a lane (run ``route-3``) and 3.78% at the top (run
``top-route-1``), with the first grid.

The top's analysis is fed at its ten taps only. It joins the shapes of a lane's
supply pin with near-zero resistance, so the drop along the lane's own
TopMetal1 does not show there. The lane's analysis is therefore fed only at the
top's vias on its TopMetal1 pins in the two feed rows, kept where all four
lanes have one, and the drop along the straps between the rows falls in the
lane's share. ``scripts/power_sources.py`` prints both levels' sources from the
databases. A script adds the top's drop at each lane's
feed points to that lane's worst drop and checks the sum against 1.6%. Both
levels must meet their shares with the throughput workload and with the
virus.

SRAM power
~~~~~~~~~~

The SRAM's Liberty gives its energy by the state of its enables, 49.6 pJ a read
at the typical corner, and no figure is added to it. Under the virus the lanes
read 16 SRAMs in every cycle and the reader reads 2 in almost every cycle. The
SRAMs then draw about 18 x 49.6 pJ / 7.5 ns = 119 mW at the typical corner. The
SRAM share of each power report is checked against 49.6 pJ times the reads that
its run counts.

The specification's power grid section estimates each level's drop from the
strap widths and pitches, and the runs record the drop that sign-off measures.

Power virus
-----------

The virus is a legal register setting and stimulus chosen to make every part
of the datapath switch in every cycle. Its activity comes from the final
netlist.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Effect
   * - ``FORMAT``
     - ``BITS`` 8, ``TABLE`` 0, ``OFFSET`` 1
     - 256-QAM in offset mode, so both bank pairs of every lane are read
   * - ``RATE``
     - 0x7FC00000
     - every lane's phase moves one table row a cycle, so the coefficient
       SRAM outputs and the interpolators toggle
   * - pattern
     - full-scale corner symbols whose sign changes every second symbol
     - every window register toggles as the window moves two symbols a cycle
   * - coefficient table
     - full-scale coefficient and slope, with alternating sign from tap to tap
       and from phase to phase
     - every coefficient bit toggles as the phase moves
   * - ``thru_in_data``, ``thru_in_valid``
     - every data bit inverted each cycle, valid high
     - the through bus toggles every cycle

At 0x7FC00000 (0.5 - 1/1024) the timing adds 2 - 1/256 to the phase each
cycle. It pops two symbols in 255 cycles of 256 and one in the last, so the
reader fetches in almost every cycle and the pattern SRAMs are read with it.

At 0x80000000 the phase stands still, and every coefficient is constant. The
throughput workload runs at that rate and is reported beside the virus. The
virus stimulus is also run at 0x80000000, and whichever of the two rates gives
the higher power is the one signed off.

Routing and repair
------------------

Both levels are routed on Metal2 to TopMetal1. Every stage judges timing and
limits at sign-off's capacitance: the flow reads the kit's wire capacitance at
1.12 times at the slow corner and 0.88 times at the fast one, for the
estimates before routing (``parasitics.tcl``) and for the extracted wires after
it (``scale_spef.py``), so the flow's last figures match sign-off's (the lane's
setup within 0.001 ns in run ``closure-6``). The flow's constraints also hold
transitions to 1.2 ns, well inside the kit's 2.5 ns, so that repair before
routing buffers long wires that would otherwise stay legal but slow. At the
top, hold is repaired to 0.1 ns after the clock tree and after global
routing, since detailed routing took 0.06 ns of hold in run ``closure-1``.
The lane repairs hold to 0.03 ns after the clock tree and not at global
route, whose clock estimate reads skew that the routed wires do not have,
and leaves the rest to the final stage's hold repair on the routed wires:
hold repair at global route took 4,585 um2 in record ``lane-area-7``.

The top's global route leaves the router more of the horizontal layers than
the lane's does. The strip's traffic runs east and west, its cells stand at
about a quarter of its area, and its overflows in run ``top-closure-3`` were
four in five horizontal, beside the west pins and at the east end of the west
SRAM pair, while the upright layers were a quarter used. The top therefore
keeps back 0.30 of Metal3 and 0.10 of Metal4 to TopMetal1 (the lane 0.5 and
0.15), places its cells at a density of 0.42, and stands the 129 west pins at
every fourth Metal3 track (1.68 um). Run ``top-closure-4`` then routed
globally in 35 seconds without overflow, where ``top-closure-2`` had taken
27 minutes and kept four. An incremental reroute after repair may still end
with an overflow, which the detailed router clears. Since a database saved
with an overflow holds no global routes for the next session, the top's
global route stage routes every net again once its own repair is done.

Repair before routing works on the global routes, and the detailed router
takes some nets round the banks, or along the SRAM pin rows of the top's
strip, at several times their estimated length. The route stage therefore
repairs the routed wires in the router's own session, after the first
detailed route. This is the flow's ECO step on the routed database:

#. Extract the wires with the kit's rules and read them at each corner with
   sign-off's scaling.
#. Buffer at its driver, with ``sg13g2_buf_8``, every net that breaks the
   kit's slew or capacitance limit (not the flow's tighter 1.2 ns: at that
   limit the repair took 56 nets and the reroute stalled, run ``closure-6``).
#. Give every group of register clock pins over 0.14 ns of slew a
   ``sg13g2_buf_8`` at their centre. Sign-off holds clock pins to 150 ps at the
   typical corner, and these wire-bound slews read about the same at the slow
   corner. A ``sg13g2_buf_4`` in its place put two read-data registers of
   bank Q0 0.539 ns after the registers' mean at sign-off, over the port skew
   limit of 0.5 ns (attempt D of record ``lane-area-11``).
#. Repair setup on the routed wires. On every path within the margin of a
   setup miss (up to ten paths an endpoint), buffer at its driver, with
   ``sg13g2_buf_8``, each net that loads its driver with more than 0.03 pF;
   then size up the cells of the paths that still miss, to the margin, with
   registers held at their size so that no clock net is routed again. The
   margin is 0.1 ns at the top and 0.25 ns at the lane, so that the lane
   keeps release 1.1's setup margin at sign-off. In run ``closure-6`` the router took nets of one tap's multiplier
   across bank I0, where one-fold cells that had driven the short global
   routes then drove 0.15 pF and more, and the lane lost 0.7 ns between global
   and detailed route. In run ``closure-7`` this step buffered 12 nets and
   sized up 18 cells, and the lane went from -0.934 ns as routed to +0.134 ns
   at its final stage.
#. Hold every other cell in place, legalize the new buffers and the resized
   cells, and route the changed nets again.
#. Repair antennas and route again, up to three rounds, until no net breaks
   the rule.

The database is written without extracting it again, because extraction drops
the router's patches and the routing check then fails on minimum area. The
route stage's repair runs in the router's own session: in run ``route-2`` a
new router session stopped on the bent pin accesses that the router had
written at the banks' pins and the ports (``DRT-1010``). The final stage extracts and
times the level, and renames the nets that keep a port's name but no longer
carry the port, so that the netlist writer does not join them to the port in
a loop.

The route stage does not time the nets that its repair and antenna rounds
routed again. Before its hold rounds the final stage therefore checks setup as
sign-off reads it, in two sessions (``setup_check.tcl``, ``setup_eco.tcl``).
The first extracts the wires, counts the port budgets from the routed mean,
sizes up the cells on the paths under the margin (0.3 ns at the lane, 0.1 ns
at the top) with registers held at their size, and lists each new size. It
writes no database. The second gives the listed cells their new sizes in the
saved database, legalizes them, and routes their nets again with antenna
rounds, as the hold rounds below do. In run ``release-7`` the lane left the
route stage at -0.039 ns, from ``low_fraction[3]`` to a tap of band A through a
fan-out net of 0.53 pF across the bank. The setup round resized eight cells
on that net and read +0.247 ns after routing them again, and sign-off read
+0.242672 ns after the hold rounds. With a margin of 0.2 ns, routing the
sized nets again gave back 0.019 ns of the round (+0.206 ns estimated, +0.187
ns routed, attempt D of record ``lane-area-11``); at 0.3 ns the same layout
read +0.271 ns routed.

The final stage then checks hold as sign-off reads it and repairs what
misses, in rounds of two sessions each (``hold_check.tcl``,
``hold_eco.tcl``): two at the top, three at the lane, so that a later round
finds an endpoint that an earlier round's cell did not cover. As first
written, one round with one kind of delay cell and a margin of 0.02 ns:

#. The port budgets count from the registers' mean clock arrival, which the
   clock tree step fixes as a reference pin. Routing moves the mean: in run
   ``lane-area-6`` the flow read hold at the fast corner as +0.032 ns
   against the reference pin of the clock tree step, and sign-off -0.005 ns
   on ``scan_in[0]`` to ``table_data[1]``'s scan input. The first session
   extracts the wires, reads the constraints again so that the budgets count
   from the routed mean, and lists every endpoint whose hold slack is under
   0.02 ns at either corner and whose setup slack is at least 1.5 ns. It
   writes no database.
#. The second session reads the saved database, puts an
   ``sg13g2_dlygate4sd3_1`` in front of each listed endpoint, beside it,
   legalizes only the new cells, destroys the wires of the split nets and
   routes incrementally. It fails if the router leaves a violation, or stops
   as ``route-2``'s session did. In ``lane-area-6`` it listed one endpoint
   at -0.0081 ns; the router's first pass in the new session found 34
   violations around the existing routes and ended with none, without
   ``DRT-1010``.

The check now gives each listed endpoint the
smallest delay cell that covers its shortfall (``sg13g2_dlygate4sd1_1`` up
to 0.07 ns, ``sd2`` up to 0.11 ns, ``sd3`` above), if its setup slack leaves
0.8, 1.0 or 1.5 ns for that cell, and the margin is 0.06 ns at both
levels, for release 1.1's hold margins of +0.058 ns (lane) and +0.056 ns
(top) at sign-off (the lane's since attempt H1 of record ``lane-area-8``).
With the earlier 0.02 ns at the top, run ``release-7`` signed off at +0.028
ns on a pattern SRAM's ``A_BM``, since the top's SRAMs are clocked ahead of
the registers that drive them. The ECO session
also repairs antennas after it routes the
split nets, adding diodes and routing again while a round adds diodes, at
most three rounds: without it, sign-off found delay cells' inputs and SRAM
data inputs on rerouted nets over the ratio. What a delay cell covers is
counted at registers' ``D`` inputs; at an SRAM data input the smallest gave
0.053 ns, which the lane's third round covers.

The final report after it still times the ports against the clock tree
step's reference pin, so its hold figure at the fast corner reads higher than
sign-off's; the first session's log gives the figure that sign-off reads. The records of runs
``route-2`` to ``route-4`` and ``closure-1`` to ``closure-7`` tell how this was
found.

Antenna diodes
~~~~~~~~~~~~~~

The kit's antenna deck, which sign-off runs, counts a net's diffusion, a
driver's or a diode's, as protecting the net's gates on every layer. In the
wafer a diffusion protects a gate only once metal of the layer being etched,
or of a lower one, joins them, and the router may reach a pin from a higher
layer than the one that joins the driver. The flow's own check
(``check_antennas``) sees neither the metal inside an SRAM nor the gates and
drivers inside a lane. Both levels therefore place diodes before global
routing, and legalize them with detailed placement:

* Each level puts an ``sg13g2_antennanp`` beside each SRAM input whose net
  has a driver other than a tie cell (``flow/lib/diodes.tcl``), just outside
  the SRAM on the pin's edge, so that it lands in the first free site outside
  the SRAM's keep-out. A tie cell holds only pins of one bin beside it
  (``flow/lib/ties.tcl``), so its diffusion already lies beside them. Each
  SRAM takes 217 diodes; its ``A_BIST_BM`` and ``A_DLY`` (65 pins) are tied.
  In run ``release-10`` the lane placed 868 (4,725 um2) and moved 349 other
  cells, 25 of them by more than 5 um and none by more than 23.5 um; the
  top placed 868 beside its pattern SRAMs, legalized with its other diodes.
* The top puts a diode beside each lane input, in the row freed under the
  lane's pins, and beside each gate that a lane drives (see the floorplan
  check below), and then one beside each pattern SRAM input as above.
* The antenna repair after global route and in the route and final stages
  then adds a diode or a jumper wherever ``check_antennas`` finds a net over
  the kit's ratio.

Sign-off counts a net's fanout with its antenna diodes aside, while the
kit's Liberty gives a diode's input the library's default fanout load of 1.
The flow therefore reads run-time copies of the cell Liberty in which
``sg13g2_antennanp``'s input has a fanout load of 0 (the Makefile writes them
to ``build/kit``). Without them, every net that drives eight SRAM inputs
counts sixteen loads once the diodes stand beside them, and the repair at
global route split 70 such nets of the lane with 137 buffers (994 um2) in run
``release-10``, and 73 nets of the top.

``make strict-antenna`` checks the result on both levels' GDS (see the own
checks below).

Spare cells
-----------

Both levels carry spare cells, so that a change after the base layers are
made can be drawn in metal only. ``flow/lib/spares.tcl`` places them after
global placement, once the scan chains are stitched and the tie cells shared,
and the figures below are from its log in record ``release-4``.

Budget and kinds
~~~~~~~~~~~~~~~~

Each level's budget is about 1.25% of its cell area, spares and their tie
cells together: 3,800 um2 for the lane (1.25% of the specification's lane
limit of 305,700 um2) and 4,800 um2 for the top (1.25% of its 385,000 um2 of
cells in release 1.1).

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells, each with its inputs tied
     - Area with its ties
   * - gate cluster
     - ``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_nand2_1``,
       ``sg13g2_nor2_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, one ``sg13g2_tielo`` and one ``sg13g2_tiehi``
     - 78.0 um2
   * - full cluster
     - the gate cluster's seven gates, ``sg13g2_and2_1``, ``sg13g2_or2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, a ``sg13g2_dfrbpq_1`` and a
       ``sg13g2_sdfrbpq_1``, two ``sg13g2_tielo`` and two ``sg13g2_tiehi``
     - 252.2 um2

Full clusters stand at the cell nearest the centre of the logic likeliest to
change: at the lane, the symbol select (``u_select``) and the two output
stages (``u_output_i``, ``u_output_q``); at the top, the register port
(``u_reg_port``), the symbol timing, the mapper and the pattern reader. The
gate-cluster count is what the budget leaves after the full clusters, in whole
clusters (lane: (3,800 - 3 x 252.2) / 78.0 = 39.0; top: (4,800 - 4 x 252.2) /
78.0 = 48.6, so 48), and the pitch is the widest
square grid whose points in the logic area number at least that many. A grid
point within 20 um of a macro, in a placement blockage or in a 20 um square
with no cell is skipped. The widest such grid can hold a few more points than
the count, and every point gets a cluster: the lane's 128 um grid holds 39
(3,799 um2, within its budget) and the top's 143 um grid 52 (5,066 um2, 5.5%
over), both within the plan's 1% to 1.5% of the level's cell area (run
``release-7``).

Each cluster has its own tie-high and tie-low cells, with at most eight pins
on one tie cell (the kit's fanout limit). Names are
``spare_<cluster>_<kind>``, with clusters ``g0``, ``g1``, ... and ``f0``,
``f1``, ... Once their ties are final, gates and ties are kept from sizing and
removal (dont_touch). The flip-flops are sinks of the level's clock (for a
full cluster, of the clock that most of its group's registers use) and stay
off the scan chains; they are kept only after the clock tree is built, since
the tree builder stops on a kept sink. The scan-shift and floorplan checks
accept a ``spare_*`` flop off the chains and print the reason, and their tests
show a loose flop of another name failing.

.. list-table:: Spares of each level (run ``release-9``)
   :header-rows: 1

   * - Level
     - Gate clusters, pitch
     - Full clusters (lower-left corner of the cluster's cells in the final
       layout, um)
     - Area with ties
   * - ``filter_lane``
     - 39 on a 128 um grid
     - ``f0`` beside ``u_select`` at (468.5, 298.6); ``f1`` beside
       ``u_output_i`` at (540.5, 347.8); ``f2`` beside ``u_output_q`` at
       (725.8, 665.3)
     - 3,799 um2 (39 x 78.0 + 3 x 252.2)
   * - ``delphinus_mod``
     - 50 on a 143 um grid
     - ``f0`` beside ``u_reg_port`` at (1,799.5, 102.1); ``f1`` beside
       ``u_symbol_path.u_timing`` at (1,311.8, 495.2); ``f2`` beside
       ``u_symbol_path.u_mapper`` at (1,532.2, 317.5); ``f3`` beside
       ``u_symbol_path.u_reader`` at (2,108.6, 196.6)
     - 4,910 um2 (50 x 78.0 + 4 x 252.2)

``runs/filter_lane_spares.png`` and ``runs/delphinus_mod_spares.png`` show
each level's final layout with the spares marked.

A change in metal only
~~~~~~~~~~~~~~~~~~~~~~

``make spare-trial`` shows the lane's spares serving: on a copy of the routed
lane it frees a spare buffer's input from its tie cell, puts the buffer
between the driver and the load of a long net (150 um or more, over 2 ns of
setup slack, at most 40 um of detour), and routes again only the nets whose
pins changed. ``make spare-trial-signoff`` then runs frozen, placement,
routing, antenna, drc, lvs, equiv, slack and electrical with its own
configuration (``signoff/filter_lane_spare_trial.toml``), whose ``[frozen]``
table keeps the ports, pins, outline, logic, clock tree and base layers of
the lane's final database. Record ``release-4`` gives what the trial found.
The trial is not released.

Test
----

Scan
~~~~

Every chain holds at most 800 flip-flops of one clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops
   * - 0 to 3
     - top
     - ``clk``
     - at most 800 each
   * - 4
     - top
     - ``reg_clk``
     - every ``reg_clk`` flip-flop of the top
   * - 5 + 4 *k* + *c*
     - lane *k*, its chain *c* (0 to 3)
     - ``clk``
     - about 500 each (estimate)

The numbering is the one given in Interface, section Scan. Each lane stitches
its own four chains to its scan ports, so no chain crosses a lane's edge. No
chain ends on the first stage of a synchronizer. Shift runs at up to 25 MHz on
both clocks with ``scan_en`` and ``test_mode`` at 1.

MBIST
~~~~~

The engine in the top runs March C- at speed on ``clk`` on all 20 SRAMs at
once. Ten operations on each of 256 addresses take 2,560 cycles, 19.2 us at
7.5 ns. The lanes take a broadcast command, register it at their ports,
compare locally and return a fail flag for each SRAM. The engine keeps both
ports of every SRAM idle for a cycle on each side of a change of
``A_BIST_EN``. MBIST starts only with playback stopped.

Final netlists
~~~~~~~~~~~~~~

A scan shift simulation flushes every chain on the final netlist. MBIST must
pass in a simulation of the final netlist of all levels.

Own checks
----------

The sign-off command times each level alone, does not hold the layout to the
floorplan, and judges each level's drop against its own share. Scripts in
``scripts/`` cover the rest. ``make checks`` runs them on the final layouts
and sign-off's runs, and ``make floorplan-check`` runs the floorplan check.
Each check also has a test that feeds it a bad input and expects it to fail
(``make checks-test``).

Flat timing
~~~~~~~~~~~

``make flat-timing`` links sign-off's final netlist of the top with four copies
of the lane's, and reads the top's SPEF and the lane's SPEF once for each copy.
It reports setup and hold at the slow and at the fast corner in the functional
mode, with the clocks propagated, and the worst path through each lane port.

Sign-off extracts 1.12 times the nominal capacitance at the slow corner and
0.88 times at the fast corner, and writes the factor in the SPEF's
``*C_UNIT`` line. The check takes such a file as it is. Without sign-off's
runs, it times the flow's netlists with the flow's nominal extraction, scaled
by the same factors. Any other factor fails the check.

Every driver of a net must have parasitics, so the check fails on any driver
whose net the SPEF lacks. The dummy loads of the clock trees (``clkload*``)
drive no net. OpenSTA still counts their outputs as drivers without
parasitics, so the check lists them apart and passes them. A lane output that
the top leaves open (``smp_valid`` of ``u_lane1`` to ``u_lane3``) loses its
SPEF port node with a warning. Every other SPEF warning fails the check.

The ports are constrained by the top's functional SDC as the top's views
resolve it on the top's routed layout (``delphinus_mod_func.sdc`` of the
views), so that each port budget counts from the register that the top's
level picks near its mean clock arrival, as the top's sign-off and its
Liberty views count it. The source SDC, read on the flat netlist, would take
the mean over the lanes' registers too. The lanes' trees reach their
registers earlier than the top's tree reaches its own, so at the fast corner
that mean lies 0.17 ns before the top's, and hold at the through bus's input
registers read 0.106 ns worse than the top's sign-off reads it (record
``release-3``). ``FLAT_TIMING_SDC`` names another file.

.. list-table:: Flat timing of ``route-3`` and ``top-route-1`` on sign-off's workload runs
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Drivers without parasitics
   * - slow, 1.12 times nominal capacitance
     - -0.949 ns
     - -22.890 ns
     - +0.025 ns
     - 337, all on no net (33 at the top, 76 in each lane)
   * - fast, 0.88 times nominal capacitance
     - +2.165 ns
     - 0
     - -0.008 ns
     - 337, all on no net

Both corners fail on slack. No net lacks parasitics. The test times the
design without parasitics, with the core clock at 3.0 ns, with one loaded
net taken out of the lane's SPEF (the check then names its driver in each of
the four copies), and with a lane SPEF at 1.5 times nominal capacitance.

Floorplan check
~~~~~~~~~~~~~~~

The floorplan keeps standard cells 7.56 um from the pin edge of each SRAM and
lane. Before global route the top's flow removes the keep-out under each
lane, so that the antenna diode of each lane input can stand next to its pin.
The first row under a lane's pins may then hold only these cells:

* antenna diodes (``sg13g2_antennanp``) on the net of an input of that lane,
* repeaters, a buffer or an inverter whose output reaches only lane inputs and
  diodes, through buffers and inverters alone.

Any other cell in that row fails the check, because it takes the place of a
diode and pushes it away from its pin. Each SRAM must keep a keep-out of one
row along its pins. The lane's utilization must lie within 1 point of 53% on
the final layout.

.. list-table:: Row under the lanes' pins in ``top-route-1``
   :header-rows: 1

   * - Lane
     - Diodes
     - Repeaters
     - Other cells
   * - ``u_lane0``
     - 232
     - 1
     - 1
   * - ``u_lane1``
     - 211
     - 25
     - 4
   * - ``u_lane2``
     - 232
     - 0
     - 1
   * - ``u_lane3``
     - 232
     - 0
     - 0

The top fails on six cells that the route stage's repair placed there: five
buffers of the strip's long wires (``wire14989``, ``wire14990``,
``wire14995``, ``wire14998``, ``wire15213``) and the hold buffer
``hold15159`` on ``u_lane1/smp_q[2]``. Under ``u_lane1`` they and its repeaters
left room for 211 of its 232 input diodes. The lane of ``route-3`` fails on
its utilization of 54.0%. The test moves every cell but the diodes out of the
rows under the lanes, which must pass, and then puts one of the top's scan
flops under ``u_lane3``, which must fail and be named.

Summed IR drop
~~~~~~~~~~~~~~

``make ir-sum`` adds the worst static drop of the top and of a lane under the
virus, for each rail, and checks 1.25 times the sum against 2% of 1.2 V
(24.0 mV). It also prints each level against its share, 1.2% for the top and
0.4% for a lane.

Sign-off's power analysis weights an SRAM's read state by the separate
probabilities of its enables. A pattern SRAM that is read at half the clock
edges is therefore charged about 25.0 pJ a read against the Liberty's 49.6 pJ,
and the top's current is read low. ``make sram-share`` counts each SRAM's reads
over the power run's own window, and writes the power that the report leaves
out (49.6 pJ times the reads, less the energy charged, for each SRAM that is
short). ``make ir-sum`` reads that figure from the same run and scales each
level's drops by the ratio of its power with and without it, since static drop
is linear in current. This takes the missing current to spread like the rest.
The pattern SRAMs lie near the south taps and the worst node lies under the
lanes, so the scaled figure probably overstates their part. The margin cannot
cover the missing power, since the sum is already over the limit, so it is
added.

.. list-table:: Summed drop of ``route-3`` and ``top-route-1`` under the virus
   :header-rows: 1

   * - Rail
     - Top
     - Lane
     - 1.25 times the sum
     - Of 1.2 V
   * - VDD
     - 45.9 mV at ``u_lane2``
     - 1.15 mV
     - 58.76 mV
     - 4.896%
   * - VSS
     - 33.3 mV at ``u_lane1``
     - 0.949 mV
     - 42.85 mV
     - 3.571%

The top's virus run misses 3.292 mW of its 327.892 mW, so its drops are taken
1.010 times. The lane's SRAMs are read at nearly every edge and are charged in
full, so its drops stand. Without the addition the sums were 4.849% and
3.536%. The test feeds the check reports and summaries within the limit, a lane
over it, a top summary whose missing power takes the sum over it, a run that
did not finish, and a missing or mismatched summary.

Same layout
~~~~~~~~~~~

A change in metal only is drawn on the database that ``make`` rebuilds, so a
rebuild must give the released layout itself, not one within the sign-off
record's 2% bands. ``make same-layout SAME_LAYOUT_OTHER=DIR`` compares both
levels' final DEF (placement and every route), netlist, SPEF, GDS, LEF and
Liberty of each corner in ``build/`` with those in another build folder. It
leaves out only what a writer stamps with the time: the SPEF's ``*DATE`` line
and the dates of the GDS library and its structures. Any other difference, a
missing file or an unreadable GDS fails it. Its test feeds it two small
builds written at different times, which must pass, then a moved cell, a
renamed cell, changed parasitics, a changed GDS shape, a changed view, a
missing view, a SPEF without its date line and a cut GDS, each of which must
fail.

Two things make a build repeat. Each level's configuration fixes the flow's
thread count, since the flow's results were shown to repeat only at a fixed
count (a build at another count was not compared). And the flow's scripts
order what they change by name or by position: the top's placement once
removed the buffers at its through-bus and DAC ports in a list sorted by the
handles' text, which follows memory addresses, so the slots that the removal
freed went to the first 338 lane input repeaters in another order each run,
and placement repair's choices followed from that order.

Strict antenna check
~~~~~~~~~~~~~~~~~~~~

``make strict-antenna`` runs the kit's antenna deck on each level's final
GDS in the stricter form that the sign-off command's notes give
(``signoff help closing``, section ihp-sg13g2): a layer's metal counts
toward a gate's cumulative ratio (rule ``Ant.b``) unless a diffusion is
joined to the gate through that layer and the ones below it.
``scripts/strict_antenna.py`` writes that form of the deck into its output
folder at run time, by the notes' three edits of the kit's file, and fails if
an edit does not apply. It runs KLayout on the GDS, which holds the metal and
gates inside the SRAMs and, at the top, the lanes' layout. A net whose
cumulative ratio exceeds 220 fails; a net over the deck's limit of 200 and
within 220, which the same notes let stand, is listed and does not fail. Any
item of the deck's other rules fails, as do a KLayout error or time-out, a
missing report or rule, and a value that does not read as a number. The
gates of one net share their ratios, so the check gathers them into nets by
their ratios layer by layer and names each by its cell and a gate's
position; at the top a lane's own nets come once, in the lane's cell.

Its test (``tests/strict_antenna_gate.sh``, run in CI) draws one gate with a
Metal2 wire on it. It passes at ratios of 101 and 211 and with a diode that
Metal1 joins, and fails at 301, with a diode that only Metal3 joins (which
the kit's deck as installed passes), on a missing GDS, a wrong top cell and a
missing deck.

Status of the figures
---------------------

Both levels have been through the flow to GDS and sign-off. Release 1.1 is
made from the lane of run ``lane-area-6`` and the top of run ``top-area-2``
(record ``release-3``). The flow on main builds release 1.2's candidate,
last laid out in record ``release-11``, where the lane fails sign-off on two
items listed in ``signoff/pending``, and not released. Release 1.0 was made
from the lane of run ``closure-7`` and the top of run ``top-closure-7``
(record ``release-2``).
The measured figures are in the README and in the run records. The sizes on this page that rest on
estimated cell counts stay as they were planned. The outline that follows from
the measured cell area is derived under RTL freeze in the specification. The
SRAM figures are the kit's Liberty values, and the SRAM macros are timed only
by their Liberty.
