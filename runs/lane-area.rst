lane-area-1 to lane-area-5: trial flow for the lane's utilization
==================================================================

The runs that follow, with the fault of ``lane-area-5`` mended, are in the
record ``lane-area-6``.

The lane's final layout (run ``closure-7``) fills 56.4% of its core with
cells and SRAMs, against the specification's 53% +/- 1. The outline was
frozen before the product was split over two cycles, which added 640
registers, and before hold repair at 0.1 ns added its delay cells. These runs
try a change of the lane's flow that takes cells out without touching the
RTL or the outline. They ran at 3 threads beside the sign-off runs of
``release-2``, from nothing, in a build folder of their own, on the branch
``lane-area`` (commits a6d2db4 and b427eb0). Main and release 1.0 do not
contain the change.

Where the area is
-----------------

A count of the cells of ``closure-7``'s final database, by master, gave the
two largest items that the logic does not need:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
     - Why
   * - ``sg13g2_buf_16`` in the clock tree
     - about 540
     - about 24,400
     - left to itself, the tree builder takes the kit's largest buffer for
       every buffer, leaves included, each of which drives at most eight
       registers within 60 um
   * - ``sg13g2_tiehi``
     - 2,165
     - 15,713
     - the flow's tie repair gives every tied pin a cell of its own: 1,905
       reset pins of registers without a reset, and 260 static SRAM pins

Reaching 54% takes 30,844 um2 out of 342,883.

The change
----------

- ``CTS_BUF_LIST`` for the lane: ``sg13g2_buf_8`` in ``lane-area-1``,
  ``sg13g2_buf_4`` after it.
- ``share_tie_cells`` in ``flow/lib/ties.tcl``, called after global
  placement: the pins that single-load tie cells hold are binned by location,
  and one tie cell holds up to eight pins of a bin (the kit's fanout limit).
  The kept cell moves to the centre of its pins, and detailed placement
  legalises it. Every pin stays on the same constant.

A probe on ``closure-7``'s global placement, with 30 um bins, kept 484 of the
2,165 tie cells. With 60 um bins the runs below kept 350 to 359.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Clock buffers
     - Tie bins
     - Placement density
     - Result
   * - ``lane-area-1``
     - ``sg13g2_buf_8``
     - 30 um
     - 0.62
     - stopped in global routing, to try the smaller buffer. At the clock
       tree, cells took 310,995 um2 against 335,533 in ``closure-7``, at the
       same setup slack (+0.31 ns) and insertion delay (2.00 ns)
   * - ``lane-area-2``
     - ``sg13g2_buf_4``
     - 60 um
     - 0.62
     - global routing ended with 8 overflows, in the Metal2 and Metal4 tracks
       east of x = 820 um, near the lane's south edge (``GRT-0116``)
   * - ``lane-area-3``
     - ``sg13g2_buf_4``
     - 60 um
     - 0.58
     - routed, then stopped in the route stage's first antenna round, where
       the router had spent over an hour at 5 or 6 violations
   * - ``lane-area-4``
     - ``sg13g2_buf_4``, 200 um apart
     - 200 um
     - 0.58
     - global routing ended with 372 overflows, most of them in Metal2 and
       Metal4 between x = 100 and 300 um and y = 100 and 300 um
   * - ``lane-area-5``
     - ``sg13g2_buf_4``, 200 um apart
     - 200 um
     - 0.56
     - routed to GDS: 53.9%, setup +0.385 ns, hold +0.008 ns at the fast
       corner; sign-off's electrical check fails on 8 tied SRAM pins

``lane-area-2`` took 8% of the cells' area out, so at the same density the
placer drew the logic together and the east ports' fan-out ran short of
tracks::

    Metal2          129946         30751           23.66%             0 /  1 /  2
    Metal4          177517         40042           22.56%             0 /  1 /  6
    Total           731129        171914           23.51%             0 /  2 /  8
    [ERROR GRT-0116] Global routing finished with congestion.

``lane-area-3`` lowered the density in proportion (0.62 x 311/335, taken as
0.58), so that the logic keeps the footprint of ``closure-7``. Global routing
then ended without overflow.

.. list-table:: ``closure-7`` against ``lane-area-3``
   :header-rows: 1

   * - Figure
     - ``closure-7``
     - ``lane-area-3``
   * - cells at the clock tree
     - 335,533 um2
     - 310,995 um2 (``lane-area-1``, ``sg13g2_buf_8``)
   * - cells at global route
     - 341,543 um2
     - 312,848 um2
   * - utilization at global route
     - 56.3%
     - 54.06%
   * - clock buffers
     - 538 ``sg13g2_buf_16``
     - about 580 ``sg13g2_buf_4``
   * - tie cells
     - 2,165
     - 359
   * - hold delay cells at global route
     - 335
     - 422
   * - setup at global route
     - -0.233 ns, TNS -1.473 ns
     - -0.192 ns, TNS -0.369 ns
   * - setup as routed
     - -0.934 ns, TNS -3.848 ns
     - -0.471 ns, TNS -0.711 ns
   * - setup after the route stage's repair
     - +0.134 ns at the final layout
     - -0.136 ns, 2 endpoints (``u_output_i.sample[4]``), RSZ-0062
   * - hold at the fast corner, as routed
     - +0.064 ns
     - +0.054 ns

The trial takes 8% of the cells' area out, but the lane is still 54.06% full
at global route, and about 54.2% is to be expected at the final layout if the
lane grows by the 1,340 um2 that ``closure-7`` added from global route to its
end. The smaller clock buffers also cost 87 more hold delay cells, and after
routing 20 clock nets, most of them leaves of ``read_clk_i`` and
``read_clk_q``, had register pins over the route stage's 0.14 ns clock slew
(14 in ``closure-7``), each mended by a buffer for four of its pins. Setup
after the route stage's repair missed by 0.136 ns, so the trial is not a
layout that could be released either. The router then did not converge in its
first antenna round, and the run was stopped to leave the session time to
land.

So sharing tie cells and smaller clock buffers together came within about
0.2 points of the band but did not reach it. Two more cells' worth of area
were left in the change itself:

- With 60 um bins a tie cell held six pins on average. Bins of 200 um let
  most hold eight (287 cells for 2,165 pins).
- At 100 um between buffers the tree builder put two buffers on every inner
  level of the tree (``clkbuf_1_0_0`` then ``clkbuf_1_0_1``, and so on).
  At 200 um the register tree took 331 buffers in place of 369, and each
  read clock's 43 in place of 65.

``lane-area-4`` took both at the density of ``lane-area-3``, and global
routing failed with 372 overflows near the coefficient banks' pins in the
lane's south-west corner. The cells' area had dropped again, by 2% at the
clock tree (304,304 um2), so the same cause as in ``lane-area-2`` is the
likely one, and ``lane-area-5`` scaled the density once more (0.62 x 304/335,
taken as 0.56). Whether the longer tie nets of 200 um bins add to the
crowding there was not measured.

.. list-table:: ``closure-7`` against ``lane-area-5`` at global route
   :header-rows: 1

   * - Figure
     - ``closure-7``
     - ``lane-area-5``
   * - cells
     - 341,543 um2
     - 309,442 um2
   * - utilization
     - 56.3%
     - 53.80%
   * - tie cells
     - 2,165
     - 287
   * - hold delay cells
     - 335
     - 354
   * - overflow
     - 0
     - 0
   * - setup at the clock tree
     - +0.312 ns
     - +0.300 ns
   * - setup at global route
     - -0.233 ns, TNS -1.473 ns
     - -0.021 ns, TNS -0.023 ns
   * - hold at global route, fast corner
     - +0.100 ns
     - +0.101 ns

``lane-area-5`` then ran to GDS at 12 threads in 35 minutes from its global
route. As routed, setup was +0.387 ns, and the route stage's repair found no
path within 0.1 ns of a setup miss. It buffered 13 nets over a slew or
capacitance limit and 23 clock nets with register pins over 0.14 ns, most of
them leaves of ``read_clk_i`` and ``read_clk_q``, rerouted 72 nets, and the
router ended with no violation.

.. list-table:: ``closure-7`` against ``lane-area-5``, final layouts
   :header-rows: 1

   * - Figure
     - ``closure-7``
     - ``lane-area-5``
   * - cells
     - 342,883 um2
     - 310,732 um2
   * - utilization (``check_floorplan.py``)
     - 56.4%, FAIL
     - 53.9%, PASS
   * - setup, slow corner, flow
     - +0.134 ns
     - +0.385 ns
   * - hold, slow and fast corners, flow
     - +0.306 ns, +0.001 ns
     - +0.138 ns, +0.008 ns
   * - scan chains
     - 4, longest 489
     - 4, longest 490

The floorplan check on its final database::

    PASS  utilization: 53.9% (310,732 um2 of cells and 372,722 um2 of macros over a core of 1,268,077 um2), target 53% within 1 points at this stage
    floorplan check: PASS, 6 checks passed, 0 failed

A sign-off run of some checks on that layout (``signoff run
signoff/filter_lane.toml -D variant=workload --only
slack,electrical,antenna,routing,placement``) passed placement, antennas,
routing and slack (63 items, setup +0.385 ns, hold +0.008 ns at the fast
corner) and failed the electrical check::

    FAIL  electrical   19 of 28 items passed, 86 s
        fail slew/func/slow_1p08V_125C: 8 pins over; worst u_bank_i0.u_macro/A_BIST_BM[31] 0.665 ns (at most 0.5952), u_bank_i0.u_macro/A_BIST_BM[32] 0.6638 ns (at most 0.5952)

The eight pins are tied bit-mask inputs of one SRAM's test port. The first
reading, that one tie cell's wire along the SRAM's pin row was too long for
eight pins, was wrong. A probe of the final database (run ``lane-area-6``'s
record) found the cause: ``share_tie_cells`` binned every pin by its
instance's origin, which for an SRAM is its south-west corner, so the kept tie
cells moved there, about 300 um from the bit-mask pins on the SRAM's north
edge, and the route stage put a buffer on one of those nets. The checks not
listed above were not run in that session; a later full run of the virus on
this layout passed every check but electrical and record (run
``lane-area-6``'s record).

So the trial flow of ``lane-area-5`` meets the utilization band with more
setup margin than ``closure-7``, but breaks the SRAM's input slew limit on
eight tied pins. It is not released. The lane was not signed off in full on
it, and the top, whose placement reads the lane's timing views,
was not built on it. Merging the branch means building both levels again
(about 4 hours) and signing them off (about 2 hours).
