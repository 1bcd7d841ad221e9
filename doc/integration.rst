Integration
===========

Delphinus-MOD (``delphinus_mod``) is a hard block that plays a looped bit
pattern as four 12-bit I/Q samples per ``clk`` cycle, 533.3 MS/s at 133.3 MHz,
and passes another channel's 128-bit sample bus from its west edge to its east
edge. This page tells you what you need to place it on the chip, feed it and
bring it up. The ports and registers are specified in Interface, and the
floorplan and power grid in Implementation.

Every measured figure on this page names the run that produced it. The
lane's figures come from run ``lane-area-6``, its layout at the outline of RTL
freeze. The top's layout figures come from run ``top-area-2``, built at the
same outline on the lane views of ``lane-area-6``, and the sign-off figures
of both levels from run ``release-3``, the sign-off of those layouts. Main's
RTL differs from release 1.1's in what a reset does to a write in flight
(Interface, section Resets of the register port) and in the lane's first
valid stage, and run ``release-9`` laid out and signed off both levels of it
with the lane's current flow. Its figures are named where they are quoted.
Release
1.0 was made from runs ``closure-7`` and ``top-closure-7`` (run
``release-2``), and its figures are quoted only where a figure is compared
with it. The first pass (runs ``route-3`` and ``top-route-1``, at the earlier
outline and with the earlier grid) is quoted in the same way. The release
notes name the runs of each delivery.

Views
-----

``make views`` builds every view of both levels from a checkout into
``build/views/LEVEL/``. ``make handoff`` then gathers them into
``build/handoff/`` without building anything. It fails if a view is missing or
older than its level's final database. Name the run of each level on the
command line:

.. code-block:: sh

   make views
   make handoff RUN_filter_lane=lane-area-6 RUN_delphinus_mod=top-area-2

``build/handoff/manifest.json`` lists every file with its size and SHA-256,
the run of each level, the commit of the checkout, whether its working tree
was clean and whether every stage of each level was built from that
checkout's inputs. ``SHA256SUMS`` beside it lets you check a copy with
``sha256sum -c``.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - the top with its four lanes merged, and the lane alone
   * - LEF
     - ``LEVEL.lef``
     - the abstract, with pins, supply taps and obstructions
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model at 1.08 V and 125 C, 1.2 V and 25 C, and 1.32 V and
       -40 C, each written in a session of its own corner
   * - netlist
     - ``LEVEL.v``
     - final Verilog netlist. The top's instantiates ``filter_lane`` four
       times
   * - SPEF
     - ``LEVEL.spef``
     - extracted parasitics of the routed level
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - the constraints of each mode, resolved on the routed level

For the chip you need the top's views only. The lane's views serve the
places where the top is built and checked, and a flat timing run of your own.

.. list-table:: Where the lane's views are used
   :header-rows: 1

   * - Lane view
     - Used by
   * - LEF
     - the top's floorplan, placement and routing, and sign-off of the top
   * - Liberty
     - the top's timing-driven placement, clock tree, repair and sign-off
       timing, and the top's own Liberty
   * - GDS
     - the top's GDS merge, and DRC and LVS of the top
   * - netlist and SPEF
     - flat timing across both levels, and the scan shift and MBIST
       simulations of the top's netlist

The top's Liberty times the paths between its ports and the registers beside
them. Paths inside the block, the lanes' included, are not in it, so run a
flat analysis from both netlists and SPEF files if you need them.

Outline and pins
----------------

The block is a 2:1 rectangle with its four lanes along the north edge and its
own logic in a strip along the south edge. It is built at the outline derived
at RTL freeze (see the specification, section RTL freeze). The top measures
3,905.28 x 1,954.26 um, with a strip of 521.64 um under the lanes (run
``top-area-2``), and each lane 938.88 x 1,372.14 um (run ``lane-area-6``).
The first pass was built at 3,872.64 x 1,939.14 um (run ``top-route-1``).
Main builds at an outline grown within the die-area goals for the antenna
diodes beside the SRAM inputs: the top 3,920.64 x 1,961.82 um with the same
strip, and each lane 942.72 x 1,379.70 um (run ``release-11``). The LEF of
each delivery gives its exact size.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer and pitch
   * - west, within the strip
     - ``thru_in_data[127:0]``, ``thru_in_valid``
     - 129
     - Metal3, 1.68 um
   * - east, within the strip
     - ``thru_out_data[127:0]``, ``thru_out_valid``, ``dac_data[95:0]``,
       ``dac_valid``
     - 226
     - Metal3, 0.84 um
   * - south, in the gap between the pattern SRAMs
     - ``clk``, ``rst_n``, the register port, ``trig_in``, scan and MBIST
     - 131
     - Metal2, 1.92 um
   * - north
     - supply taps only
     -
     - TopMetal2

The west and east pins lie within the strip, the southern 520 um or so of the
block, starting 12 um above the pattern SRAMs. Place the neighbouring channel
to the west and the DAC interface to the east. The west pins stand at every
fourth Metal3 track, because at every second track the wires that fan in from
them overflowed global routing inside the edge (run ``top-closure-3``). The
pins have stood where they are since run ``top-closure-4``.

Filter lanes
~~~~~~~~~~~~

The four lanes (``u_lane0`` to ``u_lane3``, west to east) are one hardened
layout, placed in R0. You do not place or feed them yourself, but their
figures make up most of the block's power and drop.

.. list-table:: The lane at the frozen outline (runs ``lane-area-6`` and ``release-3``)
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 938.88 x 1,372.14 um
   * - cells at synthesis
     - 18,498
   * - utilization, cells and SRAMs over the core
     - 53.99%
   * - latency, input port to output port
     - 9 cycles
   * - supply pins
     - TopMetal1 straps 4 um wide at a 50 um pitch, full height
   * - power, workload and virus at 0x7FC00000
     - 36.0 mW, 64.8 mW
   * - power, virus at 0x80000000
     - 55.5 mW
   * - scan chains
     - 4 chains, 1,954 flip-flops

Release 1.0's lane (run ``closure-7``) filled 56.4% of its core and drew
44.8, 74.8 and 65.7 mW. The lane of release 1.1 shares tie cells between
neighbouring pins and builds its clock tree from smaller buffers, as
Implementation describes.

Supply
------

The block has one supply, VDD and VSS at 1.2 V. It is fed only from the
chip's TopMetal2 grid, at five taps per rail along its north and south edges.
The taps lie at one tenth, three tenths, five tenths, seven tenths and nine
tenths of the block's width, rounded onto the 5 nm manufacturing grid. At each
place VDD and VSS are on opposite edges, and the edges alternate from one
place to the next. Each tap is a TopMetal2 pin 30 um wide at the die's edge.

.. list-table:: Supply taps at the frozen outline (run ``top-area-2``)
   :header-rows: 1

   * - Fraction of width
     - x of the tap centre
     - VDD
     - VSS
   * - 1/10
     - 390.530 um
     - north
     - south
   * - 3/10
     - 1,171.585 um
     - south
     - north
   * - 5/10
     - 1,952.640 um
     - north
     - south
   * - 7/10
     - 2,733.695 um
     - south
     - north
   * - 9/10
     - 3,514.750 um
     - north
     - south

The currents below come from sign-off's static IR analysis of the top (run
``release-3``), summed over the branches that leave each tap pin.
``make tap-currents`` prints them from the sign-off runs in
``build/signoff/``. The workload is the throughput run at rate 0.5. The last
two columns are 1.25 times the virus at 0x7FC00000, the power at which the IR
limit applies.

.. list-table:: Tap currents (run ``release-3``)
   :header-rows: 1

   * - Fraction of width
     - x of the tap centre
     - VDD
     - VSS
     - VDD current, workload
     - VSS current, workload
     - VDD current, 1.25 x virus
     - VSS current, 1.25 x virus
   * - 1/10
     - 390.530 um
     - north
     - south
     - 28.8 mA
     - 29.9 mA
     - 62.2 mA
     - 63.1 mA
   * - 3/10
     - 1,171.585 um
     - south
     - north
     - 41.3 mA
     - 41.9 mA
     - 85.9 mA
     - 90.3 mA
   * - 5/10
     - 1,952.640 um
     - north
     - south
     - 31.1 mA
     - 29.2 mA
     - 66.7 mA
     - 58.6 mA
   * - 7/10
     - 2,733.695 um
     - south
     - north
     - 40.1 mA
     - 39.7 mA
     - 79.8 mA
     - 85.2 mA
   * - 9/10
     - 3,514.750 um
     - north
     - south
     - 29.4 mA
     - 30.0 mA
     - 62.8 mA
     - 60.0 mA
   * - all five
     -
     -
     -
     - 170.7 mA
     - 170.7 mA
     - 357.3 mA
     - 357.3 mA

The totals are the power of each run at 1.2 V, 204.8 mW for the workload and
343.0 mW for the virus (run ``release-3``), against 240.2 and 383.1 mW in
release 1.0 (run ``release-2``), the difference in the lanes. The largest
tap carries 90.3 mA at 1.25 times the virus (VSS at 1,171.585 um on the north
edge). Sign-off's power analysis charges a pattern SRAM that is read at half
the clock edges only half its read energy, so these figures are 6.6 mW low in
the workload and 3.3 mW low in the virus (``make sram-share`` on the same
runs). Allow for that margin when you size the chip's grid.

The virus is run at two rates, as Verification, section Power virus,
describes, and the higher of its two powers is the one signed off. At
0x7FC00000 the block draws 343.0 mW, and at 0x80000000 (``virus_half``)
309.2 mW, so the virus columns above are those of 0x7FC00000.

Grid layers
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Used by the block for
     - Free for the chip over the block
   * - Metal1
     - cell rails at both levels
     - no
   * - Metal2 to Metal4
     - signal routing, and the SRAMs' supply pins on Metal4
     - no
   * - Metal5
     - signal routing, and supply straps over every SRAM
     - no
   * - TopMetal1
     - signal routing, the lanes' upright supply straps (4 um at a 50 um
       pitch, their supply pins), the strip's upright straps (10 um at a
       50 um pitch for each net) and the ring
     - no
   * - TopMetal2
     - supply only: a bar of each net along the lanes' north ends, two 17 um
       straps 6 um apart in a 40 um band, a 24 um VSS feed
       bar over the lanes' first two rows with a VDD bar on either side,
       15 um straps across the strip every 48 um for each net, the ring and
       the ten tap pins
     - no

Route no chip signal over the block on any layer. Bring the chip's TopMetal2
grid up to the tap pins on the north and south edges and join it there only.

The north taps feed the north bars and the south taps feed the strip's
straps, which carry the supply up to the feed bars. The top reaches each lane
at two rows of vias only, one under the north bars and one under the south
feed bars, and between the rows the current runs in the lane's own TopMetal1
straps. The specification derives the widths and pitches in its section Power
grid, and Implementation describes the grid of each level.

IR drop
~~~~~~~

The block's limit is 2% of 1.2 V at 1.25 times the virus's power, counted from
its taps. The drop in the chip's grid up to the taps comes on top of it.
Static drop scales with current, so the limit is 1.6% at the virus's own
power, shared out between the two levels, whose drops add.

.. list-table:: IR-drop shares at the virus's power
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - top, from its taps to each lane's TopMetal1 pins
     - 1.2% (14.4 mV)
     - 0.36% (4.35 mV)
     - 0.27% (3.28 mV)
     - ``release-3``
   * - lane, from its TopMetal1 pins to its cells
     - 0.4% (4.8 mV)
     - 0.29% (3.43 mV)
     - 0.31% (3.71 mV)
     - ``release-3``
   * - sum at 1.25 times the virus, with the SRAM reads that sign-off's
       power leaves out
     - 2.0% (24 mV)
     - 0.815% (9.78 mV)
     - 0.731% (8.78 mV)
     - ``release-3``, ``make ir-sum``, PASS

The sum adds 1.25 times the drops of both virus runs, the top's taken 1.0096
times for the 3.3 mW of SRAM reads that its power report leaves out (VDD
1.25 x (4.39 + 3.43) mV, VSS 1.25 x (3.31 + 3.71) mV). Release 1.0 summed
to 0.887% and 0.840% (run ``release-2``), and the first pass to 4.896% and
3.571% (runs ``route-3`` and ``top-route-1``).

The top meets its share with a wide margin. The first pass missed it, at
3.78% on VDD and 2.75% on VSS (run ``top-route-1``), because its north taps
reached the lanes only through the ring. The present grid feeds the lanes at
the north bars and the south feed rows instead. The specification estimated
its drop at 0.42% on VDD and 0.76% on VSS under the first pass's virus power
(section Power grid), and sign-off measures 0.36% and 0.27% (run
``release-3``). The top's analysis is fed at its ten taps only.

.. list-table:: Static drop of the top, fed at its taps (run ``release-3``)
   :header-rows: 1

   * - Variant
     - Power
     - VDD
     - VSS
   * - ``workload``
     - 204.8 mW
     - 0.20% (2.45 mV)
     - 0.17% (2.00 mV)
   * - ``virus``, at 0x7FC00000
     - 343.0 mW
     - 0.36% (4.35 mV)
     - 0.27% (3.28 mV)
   * - ``virus_half``, at 0x80000000
     - 309.2 mW
     - 0.34% (4.07 mV)
     - 0.27% (3.27 mV)

The lane's analysis is fed only where the top's TopMetal1 to TopMetal2 vias
land on the lane's straps, so the drop along the straps between the two rows
counts in the lane's share. Run ``release-3`` takes 36 feed points a rail,
those that all four lanes have. Each strap is fed once under the north bars
and once under the south feed bars, except two VSS straps, which lose their
north crossing where a VDD tap's spur passes.

.. list-table:: Static drop of the lane, fed at the top's vias only (run ``release-3``)
   :header-rows: 1

   * - Variant
     - Power
     - VDD
     - VSS
   * - ``workload``
     - 36.0 mW
     - 0.16% (1.97 mV)
     - 0.18% (2.19 mV)
   * - ``virus``, at 0x7FC00000
     - 64.8 mW
     - 0.29% (3.43 mV)
     - 0.31% (3.71 mV)
   * - ``virus_half``, at 0x80000000
     - 55.5 mW
     - 0.25% (3.04 mV)
     - 0.28% (3.30 mV)

The lane meets its 0.4% share in every variant (run ``release-3``). The
worst points are clock buffers at y = 752.6 and 755.5 um, between
the two feed rows.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - What to provide
   * - ``clk``
     - at most 133.3 MHz (7.5 ns) in operation and MBIST, at most 25 MHz
       (40 ns) in scan shift
   * - ``reg_clk``
     - 25 MHz (40 ns) at most, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low, asserted asynchronously and released inside
       in step with ``clk``
   * - ``reg_rst_n``
     - register-port reset, active low, asserted asynchronously and released
       inside in step with ``reg_clk``

Clock uncertainty is 0.23 ns for setup and 0.05 ns for hold on both clocks.
The SDC of each mode holds the test inputs by case analysis.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``scan_en``
     - ``test_mode``
     - ``mbist_mode``
   * - ``func``
     - 7.5 ns
     - 40 ns
     - 0
     - 0
     - free
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1
     - 1
     - 0
   * - ``mbist``
     - 7.5 ns
     - 40 ns
     - 0
     - 0
     - 1

``mbist_mode`` is free in ``func`` because a memory test can be started from
the pin at any time, so its synchronizer is timed there.

Port budgets
------------

The budgets give the time outside the block, against the clock's mean arrival
at the top's own registers, the lanes' not counted, as the SDC of each mode
in the views resolves it. They assume that every input is driven by
``sg13g2_buf_2`` or an equivalent and that every output sees 20 fF. Every
port has a register beside its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``thru_in_data``, ``thru_in_valid``
     - ``clk``
     - 4.1 ns in
   * - ``thru_out_data``, ``thru_out_valid``
     - ``clk``
     - 3.0 ns out
   * - ``dac_data``, ``dac_valid``
     - ``clk``
     - 3.4 ns out
   * - ``trig_in``
     - ``clk``
     - 2.7 ns in
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 18 ns in
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 18 ns out
   * - ``scan_in``
     - the chain's clock
     - 40% of the period in
   * - ``scan_out``
     - the chain's clock
     - 40% of the period out
   * - ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 40% of the period out

``trig_in`` and the through bus are sampled on ``clk`` without a
synchronizer, so drive them from ``clk``. ``rst_n``, ``reg_rst_n`` and
``mbist_mode`` are asynchronous and go through synchronizers inside.

Reset and start-up
------------------

Neither reset clears the SRAMs, and the tables hold no valid data after
power-up. Bring the block up in this order:

1. Hold ``rst_n`` and ``reg_rst_n`` low, with ``scan_en``, ``test_mode`` and
   ``mbist_mode`` low, until the supply is stable and both clocks run.
2. Release both resets, in either order. Each domain leaves reset a few edges
   of its own clock later, as Interface, section Resets, states. A request
   raised while either domain is still in reset is held and carried out once
   both have left it, so you need not wait before the first access.
3. Optionally run MBIST (see below) and read ``MBIST_FAIL``.
4. Load the coefficient table (``COEF``), the pattern (``PATTERN`` and
   ``PATLEN``), ``FORMAT``, and ``CONST`` if the constellation comes from the
   table, with playback stopped. Then write ``RATE``.
5. Start playback as described below.

``rst_n`` alone stops playback and MBIST and clears every core register, and
keeps the tables. A ``COEF`` or ``PATTERN`` write that the core carried out
before ``rst_n`` fell still reaches the SRAMs. ``reg_rst_n`` alone clears only the register port. The
through bus passes its data through either reset.

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``. Raise
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, hold them
until ``reg_ack`` rises, then lower ``reg_req`` and wait for ``reg_ack`` to
fall. An access takes about 2 ``reg_clk`` cycles and 6 ``clk`` cycles, and its
length is not fixed. The protocol, the register map and what each reset does
to a pending access are specified in Interface, section Register port.

Starting playback
-----------------

Without the trigger, write 1 to ``CTRL`` (``PLAY`` alone). The block arms,
fills its FIFO to 16 symbols and starts in the next cycle, and ``dac_valid``
rises with the first sample.

With the trigger, write 3 to ``CTRL`` (``PLAY`` and ``TRIG_EN``). Wait until
``STATUS.READY`` is set, then raise ``trig_in``. The first valid sample
appears on ``dac_data`` 12 rising edges of ``clk`` after the edge that samples
``trig_in`` high. A trigger that comes before ``READY`` is ignored and sets
``STATUS.TRIG_EARLY``. While ``TRIG_EN`` is set, a rate change or a slip that
you write waits for the next trigger event, so the output is a fixed function
of the trigger cycles while no slip is dropped. A slip that is already pending
when you set ``TRIG_EN`` still applies to the next fetch.

To stop, write 0 to ``CTRL``. ``dac_valid`` falls, and ``dac_data`` is zero
while ``dac_valid`` is low.

Scan
----

The block has 21 scan chains on ``scan_in[20:0]`` and ``scan_out[20:0]``. Each
chain holds flip-flops of one clock domain, at most 800 of them. Shift with
``scan_en`` and ``test_mode`` at 1 and both clocks at up to 25 MHz.
``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``reg_rst_n``
act directly during test. Hold ``scan_en`` and ``test_mode`` at 0 in
operation.

.. list-table:: Chains (scan shift simulation of each level's final netlist)
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
     - Flip-flops
     - Run
   * - 0 to 3
     - ``clk``
     - top registers
     - 582 each
     - ``release-3`` (``make scan-sim-delphinus_mod``, PASS)
   * - 4
     - ``reg_clk``
     - register-port registers
     - 84
     - ``release-3`` (``make scan-sim-delphinus_mod``, PASS)
   * - 5 + 4 *k* + *c*
     - ``clk``
     - chain *c* (0 to 3) of lane *k*
     - 489, 487, 490, 488 for *c* = 0 to 3
     - ``release-3`` (``make scan-sim-filter_lane``, PASS)

Each lane holds 1,954 scan flip-flops and the top 2,412, so the 21 chains
hold 10,228. The top's four ``clk`` chains are the longest and set the load
time, 582 shifts or 23.3 us at 25 MHz. The scan shift simulation of the top's
final netlist, with the lanes' netlists inside, flushes every chain.

MBIST
-----

MBIST tests all 20 SRAMs in parallel with March C- at speed on ``clk``. Start
it with a rising ``mbist_mode``, which is synchronized inside, or by writing 1
to ``MBIST`` bit 0. A run takes 2,560 operation cycles, eight before them and
six after. ``mbist_done`` rises on the 2,576th rising edge of ``clk`` after the
edge that first samples ``mbist_mode`` high, 19.3 us at 133.3 MHz, and
``mbist_fail`` is high with it if any SRAM failed. ``MBIST_FAIL`` tells which.
The simulation of the final netlists (run ``release-3``, ``make mbist-sim``,
PASS) counts 2,578 edges from the edge that first samples ``mbist_mode`` high
to the first edge at which its testbench sees ``mbist_done`` high, both
included. MBIST is refused while ``CTRL.PLAY`` is 1 or playback is armed or
running, which includes the cycle in which a stop lands, and the refusal sets
``STATUS.MBIST_REFUSED``. Stop playback first. A core reset clears the
result.

What the neighbours see
-----------------------

The through bus has no ready signal. The block takes ``thru_in_data`` and
``thru_in_valid`` in every ``clk`` cycle and repeats them on ``thru_out_``
exactly two cycles later, whatever the state of the block and through either
reset. The receiving channel must take a word in every cycle. After power-up
the through bus output is undefined for two cycles.

The sample output has no ready signal either. ``dac_valid`` marks the cycles
that carry playback samples. Lane 0 holds the earliest sample of each cycle
and lane 3 the latest, as Interface, section Samples, states.

Spare cells
-----------

Both levels carry spare cells for a later change in metal only, named
``spare_<cluster>_<kind>``: gate clusters ``g0``, ``g1``, ... on a grid, and
full clusters ``f0``, ``f1``, ... beside the logic likeliest to change.
Implementation, section Spare cells, gives the kinds and how the budget sets
the count and the pitch. Every spare input is tied to its cluster's own
``sg13g2_tielo`` or ``sg13g2_tiehi``, at most eight pins to a tie cell, and
every output is open. The spare flip-flops are clocked by the level's clock
and lie on no scan chain, so a scan pattern does not see them. Gates and
ties are marked dont_touch in the delivered databases.

.. list-table:: Spares (run ``release-9``)
   :header-rows: 1

   * - Level
     - Gate clusters
     - Full clusters, lower-left corner of the cluster's cells in the level's
       final layout (um)
     - Area with ties
   * - each ``filter_lane``
     - 39, on a 128 um grid; each an ``inv_1``, ``buf_1``, ``nand2_1``,
       ``nor2_1``, ``mux2_1``, ``a21oi_1`` and ``o21ai_1``
     - ``f0`` at (468.5, 298.6) by the symbol select; ``f1`` at (540.5, 347.8)
       by the I output stage; ``f2`` at (725.8, 665.3) by the Q output stage;
       each adds an ``and2_1``, ``or2_1``, ``xor2_1``, ``xnor2_1``,
       ``dfrbpq_1`` and ``sdfrbpq_1``
     - 3,799 um2 (39 x 78.0 + 3 x 252.2)
   * - ``delphinus_mod``
     - 50, on a 143 um grid, of the same kinds
     - ``f0`` beside ``u_reg_port`` at (1,799.5, 102.1); ``f1`` beside
       ``u_symbol_path.u_timing`` at (1,311.8, 495.2); ``f2`` beside
       ``u_symbol_path.u_mapper`` at (1,532.2, 317.5); ``f3`` beside
       ``u_symbol_path.u_reader`` at (2,108.6, 196.6)
     - 4,910 um2 (50 x 78.0 + 4 x 252.2)

A change that uses a spare is drawn on the level's database as ``make``
rebuilds it, which a build at any thread count repeats (record ``release-5``
gives the comparison that was run: both levels byte-equal from clean clones
at ``THREADS=8`` and ``THREADS=4``; the flow has changed since, record
``release-6`` compared only the lane again, and the layouts of runs
``release-7`` to ``release-9`` were not compared). Records ``release-4``,
``release-6``, ``release-7`` and ``release-9`` also give the spare trial on
the lane: a spare buffer put into a long net in metal only, and what
sign-off found on it.

Known limits
------------

- A pattern has at least 24 bits. ``PATLEN`` written below 23 is stored as 23.
- Coefficient, pattern, ``FORMAT``, ``PATLEN`` and ``CONST`` writes are taken
  only while playback is stopped and MBIST is not running. Any other such write
  is refused and sets ``STATUS.WRITE_REJECTED``.
- The rate is at most 0.5 symbols per sample. ``RATE`` written above
  0x80000000 is stored as 0x80000000.
- One slip can be pending at a time. A second one is dropped and sets
  ``STATUS.SLIP_DROPPED``.
- Neither reset clears the SRAMs. Load the tables after power-up.
- MBIST overwrites every SRAM, and a core reset during a run leaves test data
  in them. Load the tables after MBIST.
- The LEF gives no antenna gate area on its input pins. Check antennas on the
  chip's nets into the block with your own margin, or place a diode beside
  each input pin. Inside the block a diode stands beside each SRAM input that
  a cell drives, and beside each lane input and each gate that a lane drives
  (Implementation, section Antenna diodes).

Open items
----------

Both levels pass sign-off (run ``release-3``), and every project check
passes but ``make sram-share``, which fails on a fault of the sign-off
command's power analysis. The release notes give the state of each delivery,
and ``signoff/pending`` lists every open item with its figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Lane (``lane-area-6``)
     - Top (``top-area-2``)
   * - sign-off runs, workload and both rates of the virus
     - SIGNOFF PASS, 31 checks passed, with ``--release``
     - SIGNOFF PASS, 32 checks passed, with ``--release``
   * - setup at the slow corner
     - passes, +0.181 ns
     - passes, +0.294 ns
   * - hold at the fast corner
     - passes, +0.058 ns
     - passes, +0.056 ns
   * - slew and capacitance
     - passes
     - passes; the worst pin is ``A_DIN[51]`` of the pattern SRAM
       ``u_sram1`` at 0.5915 ns against the SRAM's 0.5952 ns at the slow
       corner, 3.7 ps under its limit
   * - DRC
     - passes, the kit's main and extra rules
     - passes, the kit's main and extra rules
   * - static IR drop
     - passes, 0.31% on VSS under the virus against 0.4%
     - passes, 0.36% on VDD under the virus against 1.2%
   * - summed IR drop at 1.25 times the virus
     -
     - passes, 0.815% on VDD with the lane's drop, against 2%
   * - flat timing across both levels
     -
     - passes at both corners, hold +0.056 ns at the fast corner, with the
       ports constrained as the top's views resolve them (record ``release-3``)
   * - floorplan check
     - passes, utilization 53.99%
     - passes
   * - power of the pattern SRAMs
     -
     - read low by sign-off's power analysis, 6.6 mW in the workload and
       3.3 mW under the virus, as described under Supply

The checks ``frozen`` and ``rebuilt`` do not apply to either level, nor
``levels`` to the lane. The kit's metal density rules were not run, and the
block holds no metal fill, so fill and density are left to the chip.
