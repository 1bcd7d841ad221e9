lane-base: the lane rebuilt at two thread counts, and where its cell area comes from
===================================================================================

Run ``lane-base`` built the lane from nothing on a new machine at commit
207e1b2 (release 1.1), twice and side by side: ``make filter_lane-final
filter_lane-views THREADS=6`` in one clean build folder and ``THREADS=8`` in
another. Each reached its views in under an hour. The top was not built.

Thread count
------------

Both builds wrote the final database to DEF, and the two files, without their
header lines, were compared by SHA-256. They are equal, and so are the two
final netlists (``6_final.v``, ``cmp``). Both final reports read::

    setup WNS 0.181 ns, TNS 0.000 ns, hold slow 0.088 ns, hold fast 0.058 ns

These are the figures of ``lane-area-6``, whose final stage ran its hold
repair at 3 threads. At this flow and these two counts, the lane's layout does
not depend on the thread count. This says nothing about the top, whose
rebuild at 8 threads differs from ``top-area-2``, built at 12, in its
endpoint counts as well as its layout. Each level's configuration now fixes
the flow's thread count (lane 6, top 12), so that a build does not depend on
the ``THREADS`` given.

Cell area by origin
-------------------

``scripts/area_breakdown.py`` compares each stage's database with the one
before it and counts added, removed and resized cells by master and name (fill
and SRAMs left out, as in the floorplan check). On the 6-thread build:

.. list-table:: The lane's cell area by stage and origin (um2, run ``lane-base``)
   :header-rows: 1

   * - Stage
     - Origin
     - Area
   * - synthesis
     - logic as synthesised
     - 255,444
   * - floorplan
     - scan twins of the registers
     - +28,363
   * - floorplan
     - tie cells, one a tied pin
     - +15,742
   * - floorplan
     - dead logic and synthesis buffers removed
     - -9,099
   * - global placement
     - port buffers and the placer's repair buffers
     - +13,889
   * - global placement
     - tie cells removed by sharing
     - -13,398
   * - placement repair
     - buffers and resizing
     - +299
   * - clock tree step
     - clock tree
     - +7,219
   * - clock tree step
     - hold cells
     - +4,376
   * - clock tree step
     - macro clock buffers, port buffers, setup repair
     - +553
   * - global route step
     - setup repair, buffers
     - +3,928
   * - global route step
     - setup repair, resizing
     - +1,528
   * - global route step
     - hold cells
     - +1,355
   * - global route step
     - antenna diodes
     - +446
   * - route step
     - buffers of the route stage's repair
     - +802
   * - route step
     - antenna diodes
     - +376
   * - final step
     - hold cell of the final stage
     - +16
   * - all
     - final
     - 311,935

The table was made with the clock tree's macro clock buffers (``clkmacro_*``)
counted among the clock tree step's other buffers. The script now counts them
under the clock tree, which moves part of the 553 um2 to the 7,219.

The largest additions after synthesis are the scan twins (28,363 um2, fixed
by the scan requirement), the buffers that timing-driven global placement
leaves in the netlist (about 1,300 ``place*`` buffers, most of them
``sg13g2_buf_1``), hold cells (5,747 um2, 351 ``sg13g2_dlygate4sd3_1`` at a
hold margin of 0.1 ns) and the global route step's setup repair (5,456 um2).
Release 1.2 needs at most 305,700 um2 with about 3,800 um2 of spares, so about
10,000 um2 must come out of these. No change to recover area was tried in
this run.

Spare cells on this placement
-----------------------------

``place_spares`` ran in a scratch session on this build's global placement
with the lane's settings (budget 3,800 um2, full clusters beside
``u_select``, ``u_output_i`` and ``u_output_q``)::

    Spares: 40 gate clusters on a 122 um grid, 3 full clusters, 3877 um2 with ties (budget 3800 um2; 78.0 um2 a gate cluster, 252.2 a full one)

The first version left the spares off the supplies, since ``global_connect``
skips a cell that is already kept, and CI's supply check on the global
placement failed 810 pins. The spares are now connected before they are
kept. No build with spares has gone past global placement yet.
