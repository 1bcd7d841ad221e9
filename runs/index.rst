Runs
====

Each row is a run of the flow that decided something. WNS and TNS are setup at
the slow corner (1.08 V, 125 C) with 5% OCV and 0.23 ns uncertainty. Placed
figures use ideal clocks and wire estimates from placement. Hold, overflow and
DRC are given once the run reaches a stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synth-1``
     - acfe9bc
     - ``filter_lane``
     - synthesis at ``SPAN`` 6, 7 and 8
     -
     -
     -
     -
     -
     - 221,235 at ``SPAN`` 6
   * - ``place-1``
     - 209f07b
     - ``filter_lane``
     - detailed placement
     - +0.144
     - 0
     - not run
     - not run
     - not run
     - 273,403
   * - ``place-1``
     - 209f07b
     - ``delphinus_mod``
     - detailed placement
     - -0.057
     - -0.394
     - not run
     - not run
     - not run
     - 295,785

   * - ``route-1``
     - uncommitted
     - ``filter_lane``
     - detailed route, stopped
     - -0.286 at global route
     - -4.550
     - +0.052 fast
     - 0
     - 1,362 at iteration 5
     -
   * - ``route-2``
     - 7467c67
     - ``filter_lane``
     - GDS, routing check failed
     - -0.915
     - -3.022
     - +0.044 fast
     - 0
     - 0 (9,648 minimum-area markers at sign-off)
     -
   * - ``route-3``
     - ead6bfa
     - ``filter_lane``
     - GDS, views, sign-off in full
     - -0.721 (sign-off)
     - -3.074 (sign-off)
     - +0.021 fast (sign-off)
     - 0
     - 0
     - 298,552
   * - ``route-4``
     - 2a01970
     - ``filter_lane``
     - detailed route after repair, stopped
     - -1.401 before repair
     - -17.718
     - +0.045 fast
     - 0
     - 150 at iteration 10 after repair
     -
   * - ``top-grt-1``
     - 2a01970
     - ``delphinus_mod``
     - global route
     - -3.015
     - -44.839
     - -0.007 fast
     - 0
     - not run
     -
   * - ``top-route-1``
     - 7cfadc6
     - ``delphinus_mod``
     - GDS, views, sign-off in full
     - -0.949 (sign-off)
     - -10.03 (sign-off)
     - -0.003 fast (sign-off)
     - 0
     - 0
     - 339,812
   * - ``closure-1``
     - a1fd7b6
     - ``filter_lane``
     - detailed route, stopped at 128 violations
     - -0.574 extracted
     - -2.959
     - -0.012 fast
     - 0
     - 128, not converging
     - 290,435 at global route
   * - ``top-closure-1``
     - 8e0263e, flow b2a7a09
     - ``delphinus_mod``
     - global route, on the lane's global-route views
     - -0.509
     - -0.940
     - +0.042 fast
     - 0
     - not run
     -
   * - ``closure-2``
     - 1f04e4b
     - ``filter_lane``
     - global route, failed
     -
     -
     -
     - see the record
     - not run
     -
   * - ``closure-3``
     - 2dfc743
     - ``filter_lane``
     - global route, stopped
     -
     -
     -
     - see the record
     - not run
     -
   * - ``closure-4``
     - a0a4e80
     - ``filter_lane``
     - global route, stopped
     -
     -
     -
     - see the record
     - not run
     -
   * - ``closure-5``
     - efb7799
     - ``filter_lane``
     - global route, stopped
     - +0.301 at the clock tree
     - 0
     - +0.101 fast
     - 186 tiles, rising
     - not run
     -
   * - ``closure-6``
     - f5aed9d to 97c21cf
     - ``filter_lane``
     - GDS, views, sign-off in full
     - -0.932 (sign-off)
     - -3.795 (sign-off)
     - +0.001 fast (sign-off)
     - 0
     - 0
     - 342,464
   * - ``top-closure-2``
     - eb2274a
     - ``delphinus_mod``
     - global route, repair unfinished at the landing
     - +0.181 at the clock tree
     - 0
     - +0.086 fast
     - 4, allowed
     - not run
     -

   * - ``top-closure-3``
     - 9374c78
     - ``delphinus_mod``
     - global route, stopped
     - +0.282 at the clock tree
     - 0
     - +0.094 fast
     - 48 at iteration 15
     - not run
     -
   * - ``closure-7``
     - 8240aab
     - ``filter_lane``
     - GDS, views, sign-off in full, SIGNOFF PASS
     - +0.134 (sign-off)
     - 0
     - +0.001 fast (sign-off)
     - 0
     - 0
     - 342,883

   * - ``top-closure-4``
     - 9e0fa13 to c7ec559
     - ``delphinus_mod``
     - GDS, views, sign-off in full, SIGNOFF FAIL on DRC (5 slit markers) and electrical (4 pins)
     - +0.114 (sign-off)
     - 0
     - +0.023 fast (sign-off)
     - 0
     - 5 (Slt.c.TM2)
     - 384,524
   * - ``top-closure-5``
     - 928af4f
     - ``delphinus_mod``
     - GDS, views, sign-off in full, SIGNOFF FAIL on electrical (6 pins)
     - +0.079 (flow and flat timing)
     - 0
     - +0.006 fast (flow)
     - 0
     - see the record
     - 385,544
   * - ``top-closure-6``
     - 928af4f with the route stage's SRAM input repair
     - ``delphinus_mod``
     - route stage, stopped by the kernel for want of memory
     - -0.014 as routed
     - -0.014
     - +0.005 fast as routed
     - 0
     - not run
     -
   * - ``release-1``
     - 928af4f
     - both
     - lane release runs SIGNOFF PASS; a clean checkout's ``make signoff``, unfinished
     - +0.134 lane (sign-off)
     - 0
     - +0.001 fast, lane (sign-off)
     - 0
     - 0, lane
     - 342,883, lane
   * - ``top-closure-7``
     - bd4bc45
     - both
     - clean build of both levels; lane release runs SIGNOFF PASS; top GDS, views and sign-off runs stopped in DRC, 27 checks passed, no verdict
     - +0.058 top (flow and flat timing)
     - 0
     - +0.008 fast, top (flow); flat timing +0.002
     - 0
     - main rules and 4 of 6 extra decks 0; 2 extra decks unfinished
     - not reached (sign-off)
   * - ``release-2``
     - 93d84e1
     - both
     - sign-off of the layouts of ``top-closure-7``: ``make signoff`` SIGNOFF PASS at both levels in all three variants, and the release runs too; floorplan check fails on the lane's utilization
     - +0.134 lane, +0.058 top (sign-off)
     - 0
     - +0.001 lane, +0.008 top, fast (sign-off); flat timing +0.002
     - 0
     - 0 at both levels, main and extra rules
     - 342,883 lane, 385,975 top
   * - ``lane-area-1``
     - a6d2db4 with ``sg13g2_buf_8`` and 30 um tie bins
     - ``filter_lane``
     - global route, stopped
     - +0.312 at the clock tree
     - 0
     - +0.099 fast at the clock tree
     - not reached
     - not run
     - 310,995 at the clock tree
   * - ``lane-area-2``
     - a6d2db4 at density 0.62
     - ``filter_lane``
     - global route, GRT-0116
     - +0.259 at the clock tree
     - 0
     - +0.099 fast at the clock tree
     - 8
     - not run
     -
   * - ``lane-area-3``
     - a6d2db4
     - ``filter_lane``
     - route stage, stopped in its first antenna round
     - -0.136 after the route stage's repair; -0.192 at global route
     - -0.369 at global route
     - +0.054 fast as routed
     - 0
     - not run
     - 312,848 at global route (54.06%)
   * - ``lane-area-4``
     - b427eb0 at density 0.58
     - ``filter_lane``
     - global route, GRT-0116
     - +0.309 at the clock tree
     - 0
     - +0.097 fast at the clock tree
     - 372
     - not run
     - 304,304 at the clock tree
   * - ``lane-area-5``
     - b427eb0
     - ``filter_lane``
     - GDS, floorplan check PASS (53.9%); sign-off slack passes, electrical fails on 8 tied SRAM pins
     - +0.385 (flow and sign-off)
     - 0
     - +0.008 fast (flow)
     - 0
     - not run
     - 310,732
   * - ``lane-area-6``
     - 46fc461; final stage again at 1c03bd5
     - ``filter_lane``
     - GDS, floorplan check PASS (53.99%); sign-off failed one hold path at a port (-0.005 ns), mended by the final stage's hold ECO
     - +0.181 (flow)
     - 0
     - -0.005 fast at sign-off; -0.008 fast in the flow at the routed budgets, +0.058 after the ECO at the clock tree step's budgets
     - 0
     - 0 after the router
     - 311,919; 311,935 after the ECO
   * - ``lane-area-7``
     - 46fc461 at 8 threads
     - ``filter_lane``
     - stopped in its first detailed routing pass, a second routing of ``lane-area-6``'s global route kept while that run was stuck at one short
     -
     -
     -
     -
     -
     -
   * - ``top-area-1``
     - 46fc461 at 12 threads
     - ``delphinus_mod``
     - stopped in the route stage's antenna rounds, since the lane it read was mended after it started
     - +0.067 as routed
     - 0
     - +0.029 fast as routed
     - 0
     - not run
     -
   * - ``top-area-2``
     - 1c03bd5 at 12 threads
     - ``delphinus_mod``
     - GDS and views, floorplan check PASS at both levels; signed off in ``release-3``
     - +0.294 (flow); +0.266 at the routed budgets
     - 0
     - +0.056 fast at the routed budgets
     - 0
     - 0 (``release-3``)
     - 385,164
   * - ``release-3``
     - 4cd0677 and a87a54b
     - both
     - sign-off of the layouts of ``lane-area-6`` and ``top-area-2`` (release 1.1): ``--record`` runs of the top, its DRC with the kit's extra rules, then ``make signoff SIGNOFF_FLAGS=--release`` twice, SIGNOFF PASS at both levels in all three variants; flat timing failed hold at the fast corner (-0.050 ns) with the ports counted from the flat mean clock arrival, and passed once it read the top's resolved SDC
     - +0.181 lane, +0.294 top (sign-off)
     - 0
     - +0.058 lane, +0.056 top, fast (sign-off); flat timing +0.056
     - 0
     - 0 at both levels, main and extra rules
     - 311,935 lane, 385,164 top
   * - ``lane-base``
     - 207e1b2 at 6 and at 8 threads
     - ``filter_lane``
     - GDS and views twice; final DEF and netlist byte-equal; cell area by stage and origin
     - +0.181
     - 0
     - +0.058 fast
     - 0
     - not run
     - 311,935
   * - ``lane-area-7``
     - 05a6b06 to d9f6e58, attempts at 6 threads
     - ``filter_lane``
     - the lane with spares to GDS; five area attempts stopped at placement, the tree, global route or routing (two more on the lane of ``release-5``: at global route, and through the final stage)
     - +0.113 (flow)
     - 0
     - +0.017 fast (flow, before hold repair)
     - 0
     - not run
     - 319,855; no attempt under 305,700
   * - ``release-4``
     - d9f6e58
     - both
     - GDS, views and sign-off with ``--record``; lane rebuilt identically at another ``THREADS``; spare trial
     - lane +0.1145, top +0.1968
     - 0
     - lane +0.0276, top +0.0511
     - 0
     - clean at both levels
     - lane 319,955, top 391,537
   * - ``release-5``
     - 14ea59b
     - both
     - ``make signoff`` from a clean clone with ``--record``, then ``--release`` on the same build; a second clean clone at another ``THREADS`` gave byte-equal layouts at both levels (``make same-layout``)
     - lane +0.1145, top +0.1619
     - 0
     - lane +0.0276, top +0.0441
     - 0
     - clean at both levels
     - lane 319,955, top 391,460
   * - ``lane-area-8``
     - 5d2b031 with the record's patches, at 6 threads
     - ``filter_lane``
     - H1 through the final stage (from attempt G's routed lane); H2 from the clock tree through the route stage into the final stage's hold ECO; H3 from the clock tree into the route stage's repair rounds
     - H1 +0.141 (flow); H2 +0.364 after the route stage
     - 0
     - H1 +0.060 fast (flow, after its ECO); H2 -0.090 fast before its ECO
     - 0 (H2 and H3 at global route)
     - H2: 10 router violations after the route stage
     - H1 315,756; H2 310,141 after the route stage; H3 306,857 after global route
   * - ``lane-area-9``
     - acea213 with the record's patches, at 6 threads
     - ``filter_lane``
     - J1 to K11 from the clock tree step; K1, K7, K8 and K11 through the final stage; K1 and K7 through a sign-off run (workload, not recorded; both fail ``clocks`` on port skew, K7 also ``antenna``)
     - K7 +0.30227, K1 +0.308269 (sign-off); K11 +0.035 (flow)
     - 0
     - K7 +0.040034, K1 +0.060473 (sign-off); K11 -0.090 (flow)
     - 0 at global route but K10 (``GRT-0116``)
     - 0 after the route stage (K1, K7, K8, K11)
     - K7 312,146; K1 314,020; K8 314,659; K11 315,052
   * - ``lane-area-10``
     - 62fddff with the record's changes (K12 as a patch), then main at 745c392 but for comments (K13c), at 6 threads
     - ``filter_lane``
     - K12, K13, K13b and K13c from the clock tree step (K13b and K13c from the final stage) through a sign-off run each (workload, not recorded)
     - K13c +0.19632, K12 +0.17605 (sign-off)
     - 0
     - K13c +0.060805, K12 +0.054539 (sign-off)
     - 0
     - 0 after the route stage
     - K13c 311,627; K12 311,438
   * - ``release-6``
     - 745c392
     - both
     - ``make signoff`` from a clean clone with ``--record``, then ``--release`` on the same build; the spare trial on the new lane; a second clean clone at another ``THREADS`` gave the lane byte-equal, its top stopped before the final stage
     - lane +0.19632, top +0.326648
     - 0
     - lane +0.060805, top +0.060793
     - 0
     - clean at both levels
     - lane 311,627, top 390,773
   * - ``release-7``
     - 3adad69 (lane's first layout), 703578f, then facdc65 (top's final stage)
     - both
     - both levels laid out again for the reset fix in main's build folder, the lane twice (the first missed setup at sign-off, -0.067178 ns) and the top's final stage twice (the first signed off at hold +0.027663 ns), with ``--record``; the spare trial on the new lane; attempt A on the lane (not signed off)
     - lane +0.242672, top +0.178069 (sign-off)
     - 0
     - lane +0.063275, top +0.067628 (sign-off)
     - 0
     - clean at both levels
     - lane 315,495, top 399,242; attempt A 314,348
   * - ``release-8``
     - 5d7bf79 (lane's first final stage), then 105f825
     - both
     - both levels laid out again for the lane's valid stage cleared by its reset, in main's build folder, the lane's final stage three times (the first hold ECO left 5 shorts over the SRAMs, a retry of the named nets left 25 and 29), with ``--record``; tree-depth attempts from the placement (not past the clock tree step)
     - lane +0.18137, top +0.21658 (sign-off)
     - 0
     - lane +0.060348, top +0.066294 (sign-off)
     - 0
     - clean at both levels
     - lane 313,612, top 398,190
   * - ``release-9``
     - 1b2fc32
     - both
     - the lane again from its placement, its clock tree without the tree builder's balancing buffers and the port registers at or before their target, then the top, in main's build folder, with ``--record``; attempts E and F from release-8's placement (clock tree and global route only); the spare trial on the new lane; a stricter antenna deck on both levels' GDS
     - lane +0.231594, top +0.119907 (sign-off)
     - 0
     - lane +0.060467, top +0.062238 (sign-off)
     - 0
     - clean at both levels
     - lane 311,277, top 397,958
   * - ``release-10``
     - 1686be8
     - both
     - both levels from an empty build folder on a new machine with a diode beside each SRAM input, in main's build folder, with ``--record``; the strict antenna check on both GDS; the spare trial on the new lane
     - lane +0.06945, top +0.102248 (sign-off)
     - 0
     - lane +0.060847, top +0.064612 (sign-off)
     - 0
     - clean at both levels
     - lane 317,135, top 402,309
   * - ``lane-area-11``
     - 1686be8 with the record's changes, in scratch worktrees at 6 threads
     - ``filter_lane``
     - A from release-10's clock tree step through global route; B through the clock tree step and global route (one form failed global route), and through the route stage at the outline of RTL freeze (stopped there); C and D from synthesis at the grown outline through the final stage; E as D's final stage again; D through a sign-off run of ``slack``, ``electrical`` and ``clocks`` (workload, not recorded; fails ``clocks`` on port skew)
     - D +0.18312 (sign-off); C +0.170, E +0.269 (flow)
     - 0
     - D +0.060033 (sign-off)
     - 0 but B at the grown outline (``GRT-0232``) and with one buffer (``GRT-0116``)
     - 0 after the route stage (C, D)
     - C 317,805; D 316,899; E 316,950; A 312,599 at global route
   * - ``release-11``
     - 4058a94, IR feed points of d75ea1c
     - both
     - both levels laid out again at the grown outline in main's build folder, the lane's route stage twice (the first stopped), with ``--record``; the strict antenna check on both GDS; the spare trial on the new lane
     - lane +0.26355, top +0.23258 (sign-off; the lane fails ``clocks`` and ``electrical``, the top ``levels``)
     - 0
     - lane +0.060634, top +0.064441 (sign-off)
     - 0
     - clean at both levels
     - lane 317,105, top 403,679

Cell areas count every placed standard cell, buffers and scan flip-flops included,
without the SRAMs
(372,722 um2 at each level) and, at the top, without the lanes.

Records
-------

.. toctree::

   synth-1
   place-1
   route-1
   route-2
   route-3
   route-4
   top-grt-1
   top-route-1
   closure-1
   top-closure-1
   closure-2
   closure-6
   top-closure-2
   top-closure-3
   closure-7
   top-closure-4
   top-closure-5
   top-closure-6
   release-1
   top-closure-7
   release-2
   lane-area
   lane-area-6
   release-3
   lane-base
   lane-area-7
   release-4
   release-5
   lane-area-8
   lane-area-9
   lane-area-10
   release-6
   release-7
   release-8
   release-9
   release-10
   lane-area-11
   release-11
