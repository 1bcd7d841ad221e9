release-6: release 1.2 built from a clean checkout and signed off
==================================================================

Run ``release-6`` built both levels of main at commit 745c392, the flow of
record ``lane-area-10``, from a clean clone with an empty build folder, and
signed them off with ``--record`` and then with ``--release`` on the same
build. A second clean clone at another ``THREADS`` built both levels beside
it for the comparison of layouts. Both levels passed sign-off in all three
variants with ``--record``; both passed again with ``--release`` on the same build. The lane is inside the
specification's utilization band at 53.97% and its margins are above release
1.1's; its cells still miss the release 1.2 limit of 305,700 um2. The second
build's top was stopped before its final stage, so only the lane's layout
was compared, and release 1.2 is not released.

Builds
------

Two clones of main at 745c392, in ``/work/rel3`` and ``/work/rel4``, each
with ``build/`` linked to an empty folder:

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the first, one
  command, from 16:58 UTC. The lane reached GDS at 17:37, its views at
  17:38, and its ``--record`` runs ended at 18:05; the top reached GDS and
  its views at 19:11, and its ``--record`` runs ended at 19:45 (2 hours 47
  minutes from the start, with the second build beside it until 18:49).
- ``nice make signoff-build THREADS=4`` in the second, started at 16:59,
  beside the first. Its lane's final stage ended at 17:38; its top was
  stopped in its route stage at 18:49, to give the first build's top the
  machine, so only the lane was compared.

Both ran each level's flow at its fixed thread count (``NUM_CORES``: lane 6,
top 12).

The lane
--------

The lane's final database is byte-equal in both clones (SHA-1
``faf166cc...``), and equal to that of attempt K13c of record
``lane-area-10``, which ran the same flow (but for comments) from a copy of
``release-5``'s placement; its final DEF without the header is equal in all
three. So K13c's sign-off run stands for this lane as well.

.. list-table:: ``filter_lane`` in ``release-6``
   :header-rows: 1

   * - Figure
     - Release 1.1 (``lane-area-6``)
     - ``release-5``
     - ``release-6``
   * - cells (um2), spares included from ``release-4`` on
     - 311,935
     - 319,955
     - 311,627
   * - utilization with the SRAMs (specification: 53% +/- 1)
     - 53.99%
     - 54.62%
     - 53.97%
   * - setup, slow corner (sign-off)
     - +0.18096 ns
     - +0.114535 ns
     - +0.19632 ns
   * - hold, fast corner (sign-off)
     - +0.058455 ns
     - +0.027594 ns
     - +0.060805 ns
   * - power, workload / virus / virus at 0.5 (mW)
     - 36.012 / 64.796 / 55.505
     - 36.14 / 65.19 / 55.75
     - 35.669 / 64.158 / 55.124
   * - static drop at the virus (sign-off)
     - 
     - 
     - 0.276%
   * - worst SRAM input, slow corner (sign-off)
     - 
     - 0.5299 ns, ``u_bank_q1`` ``A_DIN[32]``
     - 0.530175 ns, ``u_bank_q1`` ``A_BIST_REN``, against 0.5952

The stages' cell area (``4_cts``, ``5_1_grt``, ``5_route``, ``6_final``):
302,727, 308,424, 310,611 and 311,627 um2. The final stage's three hold
rounds listed 50, 13 and 1 endpoints and added as many delay cells; the
first round's antenna repair added 16 diodes in one round. The route
stage's SRAM-input repair took two rounds, the second with none over nine
tenths of 0.5952 ns (worst ``u_bank_q1`` ``A_BIST_REN`` at 0.5302 ns in the
flow's extraction).

Spare trial
-----------

``make spare-trial-signoff THREADS=3`` in the first clone, on this lane's
final database, chose net ``net6527``, 743.1 um from ``place6528/X`` to
``wire7956/A``, and the spare buffer ``spare_g35_buf`` (a detour of 31.1
um)::

    Spare trial: setup slack at wire7956/A before: 3.143 ns
    Spare trial: 0 nets over the antenna rule after routing
    Spare trial: 0 cells new, moved or changed
    Spare trial: setup slack at wire7956/A after: 2.838 ns (3.143 ns before)

Sign-off of the trial ended ``SIGNOFF PARTIAL filter_lane-spare-trial (not
signed off): 9 passed``: frozen (7 of 7 items, 0 cells added, removed,
resized or moved, 7 nets rerouted), placement, equiv, antenna, routing, lvs,
drc (3 of 3, 1,841 s), electrical and slack (setup +0.195076 ns, hold
+0.060809 ns). The other checks were not run on the trial.

The top
-------

.. list-table:: ``delphinus_mod`` in ``release-6``
   :header-rows: 1

   * - Figure
     - Release 1.1 (``top-area-2``)
     - ``release-5``
     - ``release-6``
   * - cells (um2), spares included from ``release-4`` on
     - 385,164
     - 391,460
     - 390,773
   * - setup, slow corner (sign-off)
     - +0.294 ns
     - +0.16188 ns
     - +0.326648 ns
   * - hold, fast corner (sign-off)
     - +0.056 ns
     - +0.044118 ns
     - +0.060793 ns
   * - power of the block, workload / virus / virus at 0.5 (mW)
     - 
     - 205.95 / 345.51 / 311.16
     - 203.76 / 340.94 / 308.23
   * - static drop at the virus (sign-off)
     - 
     - 
     - 0.382%
   * - worst SRAM input, slow corner (sign-off)
     - 0.5915 ns, ``u_sram1`` ``A_DIN[51]``
     - 0.533 ns, ``u_sram1`` ``A_DIN[60]``
     - 0.517941 ns, ``u_sram3`` ``A_DIN[13]``, against 0.5952
   * - timed and excepted endpoints
     - 26,285 and 4,420
     - 26,280 and 4,410
     - 26,280 and 4,410

The top's layout is new: its flow is ``release-5``'s but for the final
stage's two hold rounds, which listed no endpoint here, and it is built on
the new lane's views. Its flow read setup +0.323 ns and hold +0.044 ns at the
fast corner with the budgets from the routed mean arrival. Its spare
clusters stand where ``place_spares`` put them on this placement (full
clusters ``f0`` at (1,794.8, 125.4), ``f1`` at (1,214.7, 474.5), ``f2`` at
(1,513.9, 392.2), ``f3`` at (2,099.0, 198.5); 52 gate clusters on a 143 um
grid, 5,066 um2 with ties).

Sign-off
--------

.. list-table:: Sign-off of ``release-6``
   :header-rows: 1

   * - Level
     - ``--record``
     - ``--release`` on the same build
   * - ``filter_lane``
     - ``SIGNOFF PASS filter_lane-...: 30 passed; not applicable: frozen,
       rebuilt, levels, record`` in all three variants
     - ``SIGNOFF PASS filter_lane-...: 31 passed; not applicable: frozen,
       rebuilt, levels`` in all three variants (``signoff run
       signoff/filter_lane.toml -D variant=... -j 2 --release --out
       build/signoff/filter_lane-...-release``)
   * - ``delphinus_mod``
     - ``SIGNOFF PASS delphinus_mod-...: 31 passed; not applicable: frozen,
       rebuilt, record`` in all three variants
     - ``SIGNOFF PASS delphinus_mod-...: 32 passed; not applicable: frozen,
       rebuilt`` in all three variants (``signoff run
       signoff/delphinus_mod.toml -D variant=... -j 4 --release --out
       build/signoff/delphinus_mod-...-release``, from 19:51 to 20:07)

The ``--record`` runs wrote the figures of both levels into
``runs/signoff.csv``.

Own checks
----------

From the same command, on both final layouts and the ``--record`` runs:

- ``make scan-sim-filter_lane`` PASS (4 chains, 1,954 flops, longest 490);
  ``make scan-sim-delphinus_mod`` PASS (21 chains, 10,228 flops, longest
  582).
- ``make xcheck`` PASS; ``make mbist-sim`` PASS (March C- over 20 SRAMs in
  2,578 cycles).
- ``make flat-timing`` PASS: slow corner setup +0.197 ns, hold +0.139 ns;
  fast corner hold +0.061 ns.
- ``make ir-sum`` PASS: 1.25 x (4.62 + 3.26) mV = 0.821% on VDD and 1.25 x
  (3.63 + 3.31) mV = 0.723% on VSS, against 2%; the lane's share 0.2714% on
  VDD and 0.2759% on VSS against 0.4%, the top's 0.3854% and 0.3025% against
  1.2%.
- ``make sram-share``, tried again as its ``tool:`` row asks, with signoff
  1.6d: the lane's runs pass; the top's fail as before, the pattern SRAMs
  read at half the edges charged 24.95 to 25.04 pJ a read against the
  Liberty's 49.63, 6.559 mW missing in the workload, 3.292 mW in the virus
  and 3.281 mW in the virus at rate 0.5. ``make signoff`` therefore ended
  with an error, after its last step.
- ``make floorplan-check``: the lane passes all 6 items, its utilization
  54.0% (311,627 um2 of cells and 372,722 um2 of SRAMs over a core of
  1,268,077 um2) within 53% +/- 1; the top passes all 7 (channels 29.76 um).

Layout pictures of this run: ``runs/filter_lane_routed.png``,
``runs/filter_lane_spares.png``, ``runs/delphinus_mod_routed.png`` and
``runs/delphinus_mod_spares.png``.
