Delphinus-MOD specification
===========================

Delphinus-MOD turns a looped bit pattern into four complex samples per clock
for a DAC, in IHP SG13G2 at 133.3 MHz. The top reads symbol bits from a pattern
memory, maps them to I/Q symbols, times them with a phase accumulator and
broadcasts a window of recent symbols to four identical filter lanes. Each lane
is a hardened partition that computes one 12-bit I/Q sample per cycle with a
root-raised-cosine polyphase filter, so the block delivers 533.3 MS/s at symbol
rates up to 266.7 MBd.

Ports and registers are specified in the interface guide. This page gives the
arithmetic and the cycle-level behaviour that the reference model
(``model/delphinus_mod.py``) reproduces bit for bit.

Sizes
-----

The filter span ``SPAN`` sets the lane's size and nothing else: throughput is the
same at 6, 7 and 8 symbols. It was set from the lane's cell count at the first
synthesis (buffers and tie cells not counted), to come nearest the planned
18,000 cells:

.. list-table::
   :header-rows: 1

   * - ``SPAN``
     - Lane cells
     - Flip-flops
     - Cell area without buffers
   * - 6
     - 16,836
     - 1,485
     - 221,235 um2
   * - 7
     - 19,415
     - 1,627
     - 251,902 um2
   * - 8
     - 21,722
     - 1,773
     - 282,997 um2

At ``SPAN`` = 6 the lane is 1,164 cells (6.5%) under the estimate, the nearest
of the three.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - symbol
     - 8-bit signed I and 8-bit signed Q
   * - filter span ``SPAN``
     - 6 symbols, set by the cell count below
   * - window
     - ``SPAN`` + 3 symbols, 144 bits
   * - rate *r*
     - symbols per sample, unsigned 0.32, at most 0.5
   * - phase accumulator
     - unsigned 0.32
   * - lane offset
     - 2 bits, 0 to 2
   * - lane fraction *F*
     - 16 bits: phase *p* = *F*\[15:8\], low fraction *l* = *F*\[7:0\]
   * - coefficient field
     - 16 bits a tap: coefficient *c*, bits 15:5, signed; slope *s*, bits
       4:0, signed
   * - sample
     - 12-bit signed I and Q, rounded and saturated

RTL freeze
----------

The RTL is frozen. A change to it from here on needs a reason from a report, a
review or a failing test, and the commit that makes it names that reason.
Coverage runs in CI on every landing, and the benches reach 100% of lines and
branches at the lane and over 99% at the top.

The outline at freeze follows from the first full pass. The lane's final layout
(run ``route-3``) holds 298,552 um2 of standard cells, clock tree, repair
buffers and scan flip-flops included, beside the four SRAMs' 372,722 um2. At
53% the lane's core is then:

.. math::

   A = (298{,}552 + 372{,}722) / 0.53 = 1{,}266{,}555\ \mathrm{um^2}

The lane's core width *w* is chosen so that four lanes in a row, with their
margins (4.8 um a side), three channels of 29.76 um and the top's margins
(30.24 um a side), make a 2:1 top together with the 520 um strip and the
lanes' height margins (3.78 um a side)::

   4 w + 188.16 = 2 (A / w + 588.04)

This gives a core of 929.28 x 1,364.58 um on the 0.48 um site and 3.78 um row
grid, and a lane die of 938.88 x 1,372.14 um (1,288,275 um2). The top's die
follows as 3,905.28 x 1,954.26 um (7,631,932 um2), with a strip of 521.64 um
under the lanes. These two die areas can join the limits as goals on
``die_area_um2``. ``make outline-freeze`` prints the same derivation from the
lane's final layout.

The layouts of the first full pass were built on the outline estimated from
synthesis (lane 930.72 x 1,357.02 um at 54.0%, top 3,872.64 x 1,939.14 um) and
are 1.0 point over the lane's target.

The antenna diodes beside the SRAMs' inputs (868 cells and 4,725 um2 a lane)
took the lane to 54.40% of that core in run ``release-10``, and their area
could not be recovered elsewhere (record ``lane-area-11``). The outline was
therefore grown within the two die-area goals. The top's goal of at most
7,708,000 um2 lets each lane grow by 8 sites (3.84 um) at a 2:1 top, and the
lane's goal of at most 1,301,000 um2 then lets it grow by two rows (7.56 um):

.. list-table:: Frozen outline
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Against the outline of RTL freeze
   * - lane
     - 942.72 x 1,379.70 um (1,300,671 um2)
     - 933.12 x 1,372.14 um (1,280,371 um2)
     - +0.96%
   * - top
     - 3,920.64 x 1,961.82 um (7,691,590 um2)
     - 3,860.16 x 1,901.34 um
     - +0.78%

The strip under the lanes stays 521.64 um high, and the top's sides stand at
1.998 to 1. This is the outline that both levels are built at
(``flow/scripts/outline.py``).

Symbol path
-----------

The symbol path runs in the core clock domain. Cycle *n* lies between rising
edges *n* and *n* + 1, and a register written "in cycle *n*" holds its new value
from cycle *n* + 1.

Pattern bits
~~~~~~~~~~~~

The pattern has *L* bits (``PATLEN`` + 1, 24 to 65,536) and plays in a loop:
bit *L* - 1 is followed by bit 0. Pattern word *w* lies in pattern SRAM
*w* mod 4 at row *w* div 4. A symbol of *B* bits (``FORMAT.BITS``) that starts
at bit *b* has the code

    code = sum over *i* = 0 .. *B* - 1 of bit((*b* + *i*) mod *L*) << (*B* - 1 - *i*)

so the first bit of a symbol is its most significant bit.

Fetches
~~~~~~~

The reader works in fetches. A fetch reads the two consecutive words that hold
the next 24 bits, which lie in different SRAMs, and delivers exactly two symbols
to the FIFO. Bits at or past the loop's end come from a copy of the pattern's
first 24 bits, taken from the first fetch after arming, so a fetch never needs
a third word or two rows of one SRAM.

With the reader at bit *b*, a fetch delivers:

.. list-table::
   :header-rows: 1

   * - Fetch
     - Symbols delivered
     - Bits consumed
   * - normal
     - codes at *b* and *b* + *B*
     - 2 *B*
   * - with a +1 slip
     - codes at *b* + *B* and *b* + 2 *B* (the symbol at *b* is skipped)
     - 3 *B*
   * - with a -1 slip
     - the last symbol delivered before, again, then the code at *b*
     - *B*

The reader then moves to (*b* + consumed) mod *L*. A -1 slip on the first fetch
after arming repeats a zero symbol (I = 0, Q = 0). A slip never changes the
FIFO level, so slips can be applied at the highest rate without draining it.

Flow control
~~~~~~~~~~~~

The FIFO holds ``DEPTH`` = 16 symbols. A fetch issued in cycle *n* writes its
two symbols into the FIFO at the end of cycle *n* + 5, so they count in the
level and can be popped from cycle *n* + 6. While armed or running, the reader
issues a fetch in cycle *n* exactly when

    level(*n*) + 2 x (fetches issued in cycles *n* - 5 to *n* - 1) + 2 <= 16

where level(*n*) is the FIFO level at the start of cycle *n*. So the FIFO never
overflows, and with no pops it fills to exactly 16 symbols. The FIFO is ready
when its level is 16. At the highest rate the reader fetches in every cycle and
the level stays at 4, which is 16 less the two symbols of the new fetch and
the ten in flight.

The reader's five stages are the address register, the SRAM read into the
registers at the SRAM pins, the selection of the two words, the shifts that
extract both codes, and the code registers. The selection has a register of its
own because the multiplexer that picks two of the four SRAMs spans the strip,
and with the shifters behind it the path from the pin registers missed setup
by 0.781 ns at the slow corner in the sign-off of run ``top-route-1``. The
extra stage changes when the FIFO fills and its level, but not which symbols it
receives or when a fetch is issued, because the rule above counts the fetches
in flight.

Slip timing
~~~~~~~~~~~

A slip is accepted only while running. With ``TRIG_EN`` 0 it becomes pending in
the cycle in which its write lands. With ``TRIG_EN`` 1 it waits for a trigger
event; with the event in cycle *m* it becomes pending in cycle *m*. A pending
slip applies to the first fetch issued in a later cycle, and is then cleared.
The slipped symbol reaches the window after the symbols ahead of it in the FIFO
and in flight, that is after level + in-flight symbols have been popped, at
most 16.

Constellation table reads
~~~~~~~~~~~~~~~~~~~~~~~~~

A read of the constellation table through the register port takes the entry
from a register that loads the table's output in every cycle. The register
port samples its read data two cycles after it sets the address, so the entry
is current and the read takes no longer. The register splits the table's index
decode from the register bank's read multiplexer: together they missed setup by
0.949 ns at the slow corner in the sign-off of run ``top-route-1``, on a path of
14 cells from the access address to the read data register.

Mapper
~~~~~~

With ``FORMAT.TABLE`` 0 the mapper computes a rectangular QAM constellation.
The top *nI* = ceil(*B*/2) bits of the code pick the I level and the low
*nQ* = floor(*B*/2) bits the Q level. Each group of *n* bits *g* is Gray-decoded
to an index *k* (``k = g ^ (g >> 1) ^ (g >> 2) ^ ...``), and the level is
2 *k* - (2^\ *n* - 1), an odd integer. Both levels are multiplied by the scale
*S* of the I axis:

.. list-table::
   :header-rows: 1

   * - *nI*
     - *S*
     - largest value
   * - 1
     - 127
     - 127
   * - 2
     - 42
     - 126
   * - 3
     - 18
     - 126
   * - 4
     - 8
     - 120

So *B* = 1 gives BPSK on I with Q = 0, even *B* gives square QAM up to 256
points, and odd *B* gives rectangular QAM (8 points as 4 x 2, 32 as 8 x 4, 128 as
16 x 8).

With ``FORMAT.TABLE`` 1 the code's low five bits (the whole code when *B* <= 5)
select an entry of the 32-entry table ``CONST``, which holds I and Q as given.
APSK and offset QPSK use the table.

Symbol timing
~~~~~~~~~~~~~

The timing holds the phase *φ* (unsigned 0.32), the active rate *r* and a window
of ``SPAN`` + 3 symbols, symbol 0 the oldest. In every running cycle *n*:

- lane *k* (0 to 3) is at position *φ* + *k r*, computed exactly in 34 bits.
  Its offset is the integer part, 0 to 2, and its fraction *F* the top 16 bits
  of the fractional part;
- the timing pops *c* = floor(*φ* + 4 *r*) symbols, 0 to 2, from the FIFO, and
  *φ* becomes the fractional part of *φ* + 4 *r*;
- the window shifts down by *c*: symbol *i* takes symbol *i* + *c*, and the
  popped symbols fill the top, the first popped below the second.

The broadcast register takes the window, the offsets and fractions of cycle
*n*, all from before the pop, together with ``win_valid`` = running and
``win_mode`` = ``FORMAT.OFFSET``, at the end of cycle *n*. So every lane sees
one consistent state. While not running, the window, the phase, the offsets and
the fractions are zero.

When the timing starts in cycle *n* + 1, *φ* is 0, the window holds zeros and
the FIFO holds 16 symbols. Start, rate changes and the trigger are timed as the
interface guide states: with a trigger event in cycle *m*, the timing runs from
cycle *m* + 1, and a rate taken at that event is used from cycle *m* + 1.
Without ``TRIG_EN``, the timing starts in the cycle after the FIFO first holds
16 symbols. A rate change keeps *φ*, so the phase is continuous.

If a pop finds fewer symbols than *c* in the FIFO, ``STATUS.UNDERFLOW`` is set
and zero symbols take the missing places. The flow-control rule makes this
impossible in normal operation.

Filter lane
-----------

Each lane computes one sample per cycle from its inputs. Let *o* be
``win_offset``, *F* ``win_frac``, *p* = *F*\[15:8\], *l* = *F*\[7:0\] and
*x*\ :sub:`i` the symbols of ``win_sym``.

Rails
~~~~~

The I rail uses phase *p* and the I parts of symbols *o* + 1 + *j*, for taps
*j* = 0 to ``SPAN`` - 1, with coefficients from the I bank pair.

The Q rail uses the Q parts of the symbols:

- with ``win_mode`` 0, the same phase, the same symbols *o* + 1 + *j* and the
  I bank pair's coefficients. The Q bank pair is not read.
- with ``win_mode`` 1, the position half a symbol earlier: phase
  *p* XOR 0x80, the same *l*, symbols *o* + 1 + *j* when *F*\[15\] is 1 and
  *o* + *j* when it is 0, and coefficients from the Q bank pair.

Taps 0 to 3 come from bank 0 (``I0``, ``Q0``) and taps 4 and up from bank 1
(``I1``, ``Q1``). Tap *j* is bits 16 (*j* mod 4) + 15 to 16 (*j* mod 4) of the
bank's word at the rail's phase. At ``SPAN`` = 6 the upper two fields of bank 1
are not used.

Arithmetic
~~~~~~~~~~

For each rail and tap:

- interpolated coefficient *a*\ :sub:`j` = (256 *c*\ :sub:`j` + *s*\ :sub:`j` *l*)
  >> 4, an arithmetic shift, 16-bit signed;
- product *m*\ :sub:`j` = *a*\ :sub:`j` x symbol\ :sub:`j`, 24-bit signed;
- sum *S* = sum of the ``SPAN`` products, exact;
- sample = saturate((*S* + 1024) >> 11) to -2048 to 2047.

The sample is zero while its ``win_valid`` was low.

Coefficient split
~~~~~~~~~~~~~~~~~

The table holds *c* = round(1023 *h*(*t*) / *h*\ :sub:`max`) for the pulse *h*
at the tap's time *t* = ``SPAN``/2 - 1 - *j* + *p*/256 symbols, and
*s* = *c*\ (next phase) - *c*\ (this phase). The largest phase step of a
root-raised-cosine pulse with roll-off 0.35 is 0.59% of its peak, 6.0 LSB (the
case generator computes it), so a 5-bit signed slope (-16 to 15) covers it with
room to spare, and the coefficient keeps 11 bits. The table's values are the
user's: the hardware only applies the formula above.

Lane pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - input registers take the window, offset, fraction, mode and valid
   * - 1
     - symbol select and phase of each rail; SRAM address and enables
   * - 2
     - SRAM read, data registered at the SRAM pins
   * - 3
     - slope times low fraction, added to the coefficient
   * - 4
     - products with the symbol's low and high halves
   * - 5
     - the two halves added into the product
   * - 6
     - partial sum of each band's four taps
   * - 7
     - partial sums brought to the port band
   * - 8
     - final sum, rounding, saturation, output registers

Inputs present at the lane's ports in cycle *c* give the output in cycle
*c* + 9. The product takes two cycles because a single-cycle 16 x 8 multiply
missed setup at the slow corner by 0.721 ns at sign-off (run ``route-3``), on
paths of 28 to 34 cells from the symbol register; each half now has about half
that depth.

Core reset
----------

``rst_n`` is released through one two-stage synchronizer and then through a
registered copy for each group of registers: the register bank with the MBIST
engine, the symbol path, each lane, and the sample registers at the east edge.
Every copy is cleared at once by ``rst_n`` and loads the synchronizer's output,
so all groups leave reset on the same edge, the third rising edge of ``clk``
after ``rst_n`` rises. What the reset clears is unchanged. One synchronizer
driving every reset pin across the strip missed recovery by 0.193 ns at the
sample registers in the sign-off of run ``top-route-1``. With a copy placed
among the registers of each group, the long wire runs from the synchronizer to
the copy's data input, which has a whole cycle.

The register handshake's core end has its own synchronizer, released on the
second edge. A request that it takes reaches the register bank no earlier than
three edges later, so the bank has left reset by then.

Top-level latency
-----------------

.. list-table::
   :header-rows: 1

   * - Path
     - Latency
   * - broadcast register to ``dac_data``
     - lane input in the next cycle, 9 lane cycles, one output register: the
       state of timing cycle *n* appears on ``dac_data`` in cycle *n* + 11
   * - trigger to first sample
     - 12 edges after the edge that samples ``trig_in`` high
   * - ``thru_in_`` to ``thru_out_``
     - exactly 2 cycles

Throughput
----------

At ``RATE`` = 0x80000000 the timing pops two symbols in every cycle and the
reader fetches in every cycle, so the block plays 266.7 MBd at 533.3 MS/s. A
rate of 0x7FC00000 (0.5 - 1/1024) moves every lane's phase by one table row a
cycle, which toggles the coefficient SRAM outputs and the interpolators; the
power virus uses it for that reason.

Power grid
----------

The top's grid takes each rail from its five taps and delivers it to a lane at
two rows of vias only: under the north bars, near the lanes' north edges, and
under the feed bars along their south edges. Between the two rows the current
runs in the lane's own TopMetal1 straps, and the lane's analysis counts that
drop. TopMetal2 carries power only. ``flow/delphinus_mod/pdn.tcl`` draws the
grid and ``flow/delphinus_mod/taps.tcl`` adds the taps, their spurs and the
fingers of the south feed.

Structure
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Shape
     - Layer
     - Width
     - Place
   * - ring, VDD outside
     - TopMetal1 and TopMetal2
     - 10 um, 4 um apart
     - 4 um outside the core
   * - north bar, VSS
     - TopMetal2
     - two straps of 17 um, 6 um apart, in a 40 um band
     - 8.5 um to 48.5 um below the lanes' north edge
   * - north bar, VDD
     - TopMetal2
     - two straps of 17 um, 6 um apart, in a 40 um band
     - 6 um below the VSS band
   * - south feed bar, VSS
     - TopMetal2
     - 24 um
     - 14 um below to 10 um above the lanes' south edge
   * - south feed bars, VDD
     - TopMetal2
     - 20 um
     - 6 um above and 6 um below the VSS feed bar, joined by a 10 um finger
       over every third VDD pin of each lane
   * - strip straps
     - TopMetal2
     - 15 um
     - each net every 48 um, below the south VDD feed bar down to the core's
       edge
   * - strip straps
     - TopMetal1
     - 10 um
     - each net every 50 um, over the strip and the channels, with via stacks
       to the rails of 10 cuts (4 um)
   * - rails
     - Metal1
     - 0.44 um
     - every row
   * - SRAM straps
     - Metal5
     - 2 um
     - every 10 um over each pattern SRAM

The VSS feed bar covers the lanes' first two rows, where each lane's root clock
buffer sits under a TopMetal1 strap, and it reaches below the lanes' edge to
the ends of the strip's TopMetal1 straps. The supply fills at most 68.2% of
TopMetal2 and 49.5% of TopMetal1 in any 200 um window of the floorplan, within
the kit's 70% density limit. The top routes almost no signals on TopMetal1
(2,262 um in run ``top-route-1``). The via stacks from the rails stay 4 um
wide, so the strip's TopMetal1 straps block no more Metal2 and Metal4 tracks
than the first grid's 4 um straps.

Taps
~~~~

Each tap is a 30 x 2 um TopMetal2 pin at the die's edge, on a 30 um spur that
runs into the grid. A spur crosses the other net's ring side and stripes
through 6 um gaps. In the north a spur ends on the lower strap of its net's
bar, so that it joins both straps. In the south it
ends on its net's fourth strip strap, so that it feeds the straps over the
SRAMs directly. Tap centres are the tenths of the die width rounded onto the
5 nm manufacturing grid.

.. list-table::
   :header-rows: 1

   * - Fraction of width
     - x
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

Feed points
~~~~~~~~~~~

A lane is fed where a TopMetal1 to TopMetal2 via of the top lands on one of its
TopMetal1 pins. ``scripts/power_sources.py`` reads these vias from the top's
database, keeps the points that every lane has, and prints them in the lane's
coordinates for the lane's configuration. A VDD spur of the north edge cuts
one VSS crossing out of the lane below it, so the common set is a little
smaller than a lane's own. Fewer ideal sources can only raise the drop, so the
lane's analysis bounds all four lanes. The top's analysis is fed at the centres
of the ten tap pins, which the script prints from the same database.

Currents and resistances
~~~~~~~~~~~~~~~~~~~~~~~~

The currents come from the sign-off power of the first full pass: 327.9 mW for
the top under the virus (run ``top-route-1``), of which 63.4 mW is each lane's
(run ``route-3``).

.. list-table::
   :header-rows: 1

   * - Current of a rail
     - At the virus
     - At 1.25 times the virus
   * - whole top
     - 273 mA
     - 342 mA
   * - one lane
     - 52.8 mA
     - 66.0 mA
   * - strip
     - 61.9 mA
     - 77.4 mA
   * - a tap, on average
     - 54.6 mA
     - 68.3 mA

The kit's technology LEF gives 14.5 mOhm/sq for TopMetal2, 21 mOhm/sq for
TopMetal1, 135 mOhm/sq for Metal1, 2.2 Ohm a TopVia2 cut and 4.0 Ohm a TopVia1
cut. Sign-off uses the same values. The flow's own layer settings differ
(Metal1 ten times higher, both TopVias ten times lower), so any analysis of
your own must set these values first.

Drop of the lane
~~~~~~~~~~~~~~~~

A lane has 18 or 19 TopMetal1 straps of each net, 4 um wide and 50 um apart.
Straps of 6 um were tried and dropped, since they took a fifth of the
TopMetal1 tracks that cross the banks and the lane's global routing stopped
converging (runs ``closure-2`` to ``closure-5``). The feed rows are 1,260 um
apart for VDD and 1,327 um for VSS. A strap that carries an even share of the
lane's current (18 straps taken) and is fed at both ends drops *I R* / 8 at
its middle:

.. list-table::
   :header-rows: 1

   * - Rail
     - Current a strap
     - Strap resistance
     - Drop at the virus
   * - VDD
     - 2.93 mA
     - 6.62 Ohm
     - 2.42 mV
   * - VSS
     - 2.94 mA
     - 6.97 Ohm
     - 2.56 mV

The rails and via stacks add about 1.15 mV, which is what the lane's sign-off
measured when it was fed at every 100 um (0.096%, run ``route-3``). So a lane is
expected to drop about 3.7 mV (0.31%) at the virus and 0.39% at 1.25 times it,
against its 0.4% share. The analysis below of a layout with 4 um straps, fed
only at the feed points, gave 3.8 mV.

Drop of the top
~~~~~~~~~~~~~~~

In the north, half of each lane's current enters the bars, 28.1 uA a micron.
The VDD bar carries it 781 um each way from each of its three spurs, and each
VSS bar segment 781 um from its one spur. A 40 um bar then drops 3.1 mV, and a
spur's 56 mOhm (VDD) or 34 mOhm (VSS) adds about 2 mV, so the north bars come
to about 5 mV at the virus.

The kit requires slits in any TopMetal2 shape wider than 30 um (rule
Slt.c.TM2), which the first form of this derivation did not take into account:
sign-off's DRC of run ``top-closure-4`` marked the 40 um bars five times. Each
bar is therefore a pair of 17 um straps in the same 40 um band. The gap is
6 um, since the kit asks 5 um between TopMetal2 lines over 5 um wide that run
side by side for more than 50 um (TM2.bR), and a spur of 30 um, the widest
shape without a slit, joins the two straps at each tap. A pair keeps 34 um of
the 40, so its resistance is 40/34 = 1.18 times the bar's, and the north term
grows from 3.1 mV to about 3.6 mV at the virus, and the north bars with
their spurs to about 5.6 mV.

In the south, each of the three VSS taps spreads about 91 mA into the strip.
The strip's straps act as a sheet of 70 mOhm/sq for one net (TopMetal2 at 31%
east to west, TopMetal1 at 20% north to south). Spreading from the spur's
reach of about 100 um to half the tap spacing (640 um) costs
*I* ρ / π · ln 6.4 = 3.8 mV, and the spur itself about 4 mV, so the south comes to
about 8 mV at the virus. This is the top's largest term, and the rails and via
stacks of the strip add about 1 mV to it. The VDD side has two
south taps but sends part of its current through the three north taps.

Computed figures
~~~~~~~~~~~~~~~~

The grid was drawn on the placement of run ``top-route-1`` (its outline and
the lane's abstract of run ``route-3``) and analysed with OpenROAD's
``analyze_power_grid`` under the virus's instance power from the sign-off of
``top-route-1``, 63.4 mW for each lane, the kit's resistances and the ten taps
as sources. The same analysis of the first grid gave 3.82% and 2.78%, against
sign-off's 3.78% and 2.75%. The lane was analysed on its layout of run
``route-3`` (4 um straps), fed only at its feed points, under its virus
instance power (48.6 mW), and the figure is scaled to 63.4 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - At the virus
     - At 1.25 times the virus
     - Share at the virus
   * - top
     - VDD
     - 5.0 mV (0.42%)
     - 0.52%
     - 1.2%
   * - top
     - VSS
     - 9.1 mV (0.76%)
     - 0.95%
     - 1.2%
   * - lane
     - VDD
     - 3.8 mV (0.32%)
     - 0.40%
     - 0.4%
   * - lane
     - VSS
     - 3.4 mV (0.28%)
     - 0.35%
     - 0.4%
   * - sum
     - VDD
     - 0.74%
     - 0.92%
     - 1.6%
   * - sum
     - VSS
     - 1.04%
     - 1.30%
     - 1.6%

Both grids pass ``check_power_grid`` on that placement. The lane keeps the
4 um straps analysed here, and sign-off measured it at 0.33% on VDD and 0.36%
on VSS at the virus (run ``closure-7``). Sign-off measured the top's grid at
0.39% (4.68 mV) on VDD and 0.32% (3.87 mV) on VSS at the virus, fed at the
ten taps (run ``top-closure-4``), below the 0.42% and 0.76% computed here,
and on VSS by more than half. On the layouts of release 1.1, whose lanes draw
less, sign-off measured the lane at 0.29% on VDD and 0.31% on VSS and the top
at 0.36% and 0.27% at the virus (run ``release-3``).

Why the two figures bound the drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is a linear resistor network. Solve a lane once with its feed points
held at the supply and its cells drawing their current: that is the lane's
figure. The real lane differs only in the voltages at its feed points, and the
difference that this makes at any cell is a weighted mean of the feed points'
drops, with weights that are positive and add up to one. So no lane cell drops
more than the worst feed point plus the lane's figure. The feed points are
nodes of the top's network, and the top's figure is its worst node, so the sum
of the two figures bounds the drop at every lane cell. A cell of the strip is
bounded by the top's figure alone.

This holds exactly if the top's analysis gives the feed points' real voltages.
It does not quite, because sign-off's top analysis lumps each lane's current
into its pins, and so divides a lane's current between the north and south
rows by its own rule. The analysis above drew almost all of the VSS current of
the lanes through the south feed, and over a third of the VDD current through
the north bars. A lane's own analysis divides it about evenly, which moves
current from the south feed, the top's worst path, to the north bars, whose
hand estimate is lower. That shift is estimated, not computed.

What was not run
~~~~~~~~~~~~~~~~

The figures above rest on the first pass's placement and power, and the
lane's on its layout before the 6 um straps. Sign-off's own ``ir`` check has
since run on the routed top with this grid: 0.39% on VDD and 0.32% on VSS at
the virus with the single 40 um bars (run ``top-closure-4``), and 0.38% and
0.31% with the pairs of 17 um straps (run ``top-closure-5``). The pairs'
added resistance in the north did not raise the worst drop.
