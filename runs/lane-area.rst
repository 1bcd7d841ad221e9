lane-area-1 to lane-area-3: trial flow for the lane's utilization
==================================================================

The lane's final layout (run ``closure-7``) fills 56.4% of its core with
cells and SRAMs, against the specification's 53% +/- 1. The outline was
frozen before the product was split over two cycles, which added 640
registers, and before hold repair at 0.1 ns added its delay cells. These runs
try a change of the lane's flow that takes cells out without touching the
RTL or the outline. They ran at 3 threads beside the sign-off runs of
``release-2``, from nothing, in a build folder of their own, on the branch
``lane-area`` (commit a6d2db4). Main and release 1.0 do not contain
the change.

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

So sharing tie cells and smaller clock buffers together come within about
0.2 points of the band but do not reach it. What the next attempt needs on
top of them:

- tie bins large enough for eight pins each (271 cells for 2,165 pins, about
  640 um2 less),
- a clock tree whose inner levels are not doubled by ``CTS_BUF_DISTANCE`` of
  100 um, and leaves of ``sg13g2_buf_4`` with upper levels of
  ``sg13g2_buf_8``, so that the hold cells do not grow,
- and setup margin on the sample path of the output stage, which the larger
  clock buffers gave.

Each lane change means building and signing off the top again, about 5.5
hours, which is why the change stays on its branch.
