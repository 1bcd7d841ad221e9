lane-area-7: the lane with spares, and seven attempts to recover its cell area
==============================================================================

Release 1.2 asks that the lane's cells, spares and their ties included, take
at most 305,700 um2 (53.5% of its core), with no timing margin smaller than
in release 1.1. This record gives the lane's first build with spares and
five changes tried on it, each judged at the stage that it changes, and two
more (F and G) tried later on the lane of record ``release-5``. None reached the
limit, and none was kept.

The base
--------

``make filter_lane-final filter_lane-routed-picture filter_lane-views
THREADS=8`` on a new machine, flow of commit 05a6b06 with the spares and
``NUM_CORES`` = 6 (the lane's route stage then ran again with the SRAM-input
repair of commit 0ed6421, record ``release-4``). ``scripts/area_breakdown.py``
on the first build's stages:

.. list-table:: The lane with spares, cell area by stage and origin (um2)
   :header-rows: 1

   * - Stage
     - Origin
     - Area
   * - synthesis
     - logic as synthesised
     - 255,444
   * - floorplan
     - scan twins +28,363, tie cells +15,742, logic and buffers removed -9,099
     - 290,435 after the stage
   * - global placement
     - placer's buffers +13,889, spares +3,877, tie cells shared -13,398
     - 294,913 after the stage
   * - placement repair
     - buffers and resizing +299
     - 295,212 after the stage
   * - clock tree step
     - clock tree +7,488, hold cells +4,409, other +279
     - 307,388 after the stage
   * - global route step
     - gates and buffers +4,619, hold cells +4,605, resizing +1,711, diodes +316
     - 318,607 after the stage
   * - route step and final
     - buffers +920, diodes +299, hold +16
     - 319,855 after the stage

Against ``lane-base`` (release 1.1's flow, no spares), the spares add 3,877
um2 and the global route step 3,962 um2 more, most of it hold cells: the
stock hold repair after global routing stalled on one scan input
(``u_band_a.g_tap[1].u_tap_i.interpolated[13]`` ``SCD``) at 0.033 ns short of
its 0.1 ns margin and from about its 120th iteration on kept inserting buffers
without gaining on it. Timing of this build: setup +0.300 ns after the tree, -0.187 ns
at global route, +0.113 ns final; hold at the fast corner +0.017 ns before the
final stage's hold repair.

Where the placer's buffers go, on the base's ``3_place.odb`` (a probe walked
each buffer back through buffers to its source; the probe is not
committed): of 13,960 um2, 2,397 um2 (326 buffers) fan ``scan_en`` out to the
scan flops, 1,921 um2 (157) take ``table_data`` to the 16 SRAMs' data inputs,
and most of the rest fan register outputs out to the taps' multipliers
(``symbol_aligned``, ``interpolated``, ``low_fraction``). The kit's Liberty
allows a fanout of 8, which sign-off judges, so these trees are needed
whatever the buffers' sizes. Of the 268 hold cells of the clock tree step,
216 drive a buffer, and the 14 of those that a probe listed each stood between an
input port and its input buffer: the ports' budget lets data arrive at the
registers' mean clock arrival, and a register of the table clock gate was
clocked 0.12 ns after the reference register in the routed layout.

Attempts
--------

Each attempt ran in a build folder of its own from a copy of the base's
stages before the one that it changes, at 6 threads.

.. list-table:: Attempts to recover lane area (um2 of cells at the stage named)
   :header-rows: 1

   * - Attempt
     - Why
     - Base
     - With the change
     - Outcome
   * - A: ``GPL_KEEP_OVERFLOW = 0``, timing-driven placement keeps no
       resizer change
     - the placer's buffers, 13,889 um2, are placed on rough placements
     - 295,212 placed, 307,388 after the tree
     - 298,108 placed, 312,913 after the tree; setup after the tree -0.242
       ns against +0.300
     - worse: placement repair put back more than it saved; stopped
   * - B: setup repaired at global route only below -0.3 ns
       (``SETUP_SLACK_MARGIN``)
     - global route reads setup about 0.5 ns worse than the routed wires
       (``lane-area-6``: -0.312 against +0.186)
     - 318,607 after global route, setup -0.187 ns
     - 317,262, setup -0.713 ns (TNS -27.6)
     - 1,345 um2 for 0.5 ns of setup at that stage; stopped in the route stage
   * - C: ``-balance_levels`` for the tree builder
     - the gated read-clock branches reach their registers up to 0.41 ns
       before the register tree's leaves, which sets hold on the scan inputs
       between them
     - 307,388 after the tree
     - 307,388, the same slacks
     - no effect; stopped
   * - D: clock nets routed on Metal3 and above at global route
     - at global route the read-clock branch reached ``u_read_gate_i`` 0.41
       ns later than in the routed layout, so hold repair there answered
       skew that the routes do not have
     - 318,607 after global route; routed before repair setup -0.044, hold
       +0.060 ns
     - 316,108 (96 hold buffers at the step's first repair); routed before
       repair setup -0.135, hold +0.032 ns
     - 2,499 um2 saved, but 0.09 ns of setup and 0.03 ns of hold lost where
       release 1.1's margins are already not met; stopped
   * - E: ``GPL_KEEP_OVERFLOW = 0.3``, keep only the resizer changes of the
       timing-driven iteration near the final placement
     - the first iteration's changes are made at an overflow of 0.63
     - 295,212 placed, 307,388 after the tree
     - 307,198 placed (the kept iteration inserted 1,454 buffers in 472
       nets), 319,746 after the tree
     - worse; stopped
   * - F: a delay cell (``sg13g2_dlygate4sd3_1``) in front of each scan input
       (``SCD``) under the 0.1 ns hold margin with 1.5 ns of setup to spare,
       ahead of the stock repair after global routing, which was then
       skipped and run after it instead (``SKIP_INCREMENTAL_REPAIR``); tried
       in the session of record ``release-5`` on that run's lane, from its
       ``4_cts.odb``, in a probe folder; the change is not committed
     - the stock hold repair after global routing stalled on one scan input
       (``interpolated[13]`` ``SCD``) and put about 200 buffers on it
     - 318,607 after global route, 552 cells named ``hold*``
     - 319,099 after global route: 82 delay cells, then the hold repair
       stalled on ``interpolated[14]`` and ``interpolated[10]`` ``D`` (at
       -0.161 and -0.076 ns for about 100 iterations each) in the same way
     - worse by 492 um2; stopped. The stall follows the ``interpolated``
       registers' hold, whatever the pin, which points at the clock skew of
       attempts C and D rather than at the scan inputs
   * - G: no hold repair at global route, setup only there
       (``SKIP_INCREMENTAL_REPAIR``, and ``repair_timing_helper -setup`` in
       both repairs after global routing); hold left to the final stage's
       check and delay-cell ECO on the routed wires. Tried in the session of
       record ``release-5`` from that run's lane (its ``4_cts.odb``, equal
       byte for byte), in a build folder of its own through the final
       stage; the change is ``runs/lane-area-7-attempt-g.patch``, not part
       of the flow
     - attempt D found that global route reads the read clock's gated
       branch 0.41 ns later than the routed layout has it, so the hold
       repair there answers skew that the routes do not have
     - 318,607 after global route and 319,955 final; final setup +0.113 ns,
       hold at the fast corner +0.017 ns before the final stage's ECO
       (sign-off +0.1145 and +0.0276)
     - 313,906 after global route (hold at the fast corner -0.297 ns there);
       as routed, hold -0.155 ns at the fast corner, on 12 endpoints under
       0.02 ns, all in ``u_band_a.g_tap[1]`` and ``u_band_b.g_tap[1]``'s
       ``u_tap_i`` but one; the final stage's ECO put 9 delay cells in
       front of 9 of them and left 3 ``interpolated`` ``D`` inputs with 1.19
       to 1.34 ns of setup slack, under its 1.5 ns; final 315,370 um2
       (54.3%), setup +0.143 ns, hold at the fast corner -0.048 ns in the
       flow's final report
     - 4,585 um2 saved and 0.03 ns of setup gained, but hold missed on the
       three endpoints left, and 315,370 um2 is still over the limit and over
       the specification's 54%; not kept. The real misses are few and lie
       on the registers behind the gated read clock, so hold there wants
       either a smaller delay on those paths, which have 1.2 ns of setup to
       spare, or the skew of those branches removed

What limits it
--------------

The lane's cells are 255,444 um2 as synthesised. Scan adds 28,363, the fanout
trees that the kit's limit of 8 requires about 14,000, the tie cells that
remain after sharing about 2,300, the spares 3,877 and the clock tree 7,488:
about 311,500 um2 before any hold cell or repair after placement, against
the limit of 305,700. The limit cannot be met by the flow's settings with this
netlist; it would take fewer registers or less logic, which this release does
not change. The best figure is the base's, recorded in ``release-4``, and the
item stays in ``signoff/pending``.

This sum is corrected in record ``lane-area-8``: it leaves out the 9,099 um2
that the floorplan stage removes, and the stages give 302,979 um2 after
the clock tree step without its hold cells, so the statement that the limit
cannot be met by the flow's settings is withdrawn there.
