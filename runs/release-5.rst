release-5: release 1.2's build from a clean checkout, signed off, and built again at another thread count with the same layout
==============================================================================================================================

Run ``release-5`` built both levels of main at commit 14ea59b from two clean
clones, each with an empty build folder, and compared them. The first was
signed off with ``--record`` and then with ``--release``. Release 1.2 is
still not released: the lane's cells miss the release's limit and the
specification's utilization band (record ``lane-area-7``), and its margins
are smaller than release 1.1's.

The top's layout did not repeat
-------------------------------

Record ``release-4`` found that a second build of the top equalled the first
through global placement and then diverged. Written to a text dump of every
cell, net and connection in the database's own order, four runs of the
global placement stage from one floorplan database (``release-4``'s, a clean
clone's, and two runs in a probe folder) had the same placement and the same
log, but listed 338 of the 921 lane input repeaters in another order. Those
are exactly the first 338 repeaters that the stage's hook creates, and 338 is
the number of buffers that the hook removes just before at the through-bus
and DAC ports (229 and 109). The hook passed those buffers to
``remove_buffers`` in a list sorted by ``lsort -unique`` on their handles,
whose text follows memory addresses; so each run freed the database's slots
in another order, the new repeaters took them in that order, and placement
repair's choices, which follow the database's order, differed. Placement
repair itself repeated: two runs of it from one global-placement database
wrote byte-equal databases, equal also to ``release-4``'s.

Commit 14ea59b removes the buffers one at a time in the order of their
names. Two runs of global placement and placement repair from one floorplan
database then wrote byte-equal databases at both stages.

The same flow was in release 1.1 (the sorted list dates from the top's first
placement), so it explains why release 1.1's top placed and routed
differently when it was rebuilt from its commit. It does not explain the
endpoint counts: release 1.1's top (``top-area-2``) had 26,285 timed and
4,420 excepted endpoints, and every other top build, ``top-closure-7``, the
rebuild of release 1.1, ``release-4`` and this run, has 26,280 and 4,410.
Only the order of the database's objects differs from run to run, not the
logic, so that cause stays unknown.

Builds
------

Two clones of main at 14ea59b, in ``/work/rel`` and ``/work/rel2``, each with
``build/`` linked to an empty folder:

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the first, one
  command, from 00:14 UTC. The lane reached GDS at 00:48, the top at 01:50
  and its views at 01:51, and sign-off and the own checks ended at 02:30
  (2 hours 16 minutes in all, with the second build running beside it).
- ``nice make signoff-build THREADS=4`` in the second, started beside the
  first; the top reached its views at 02:22.

Both ran each level's flow at its fixed thread count (``NUM_CORES``: lane 6,
top 12). The second build ran from the same commit as the first, beside it,
not after the record landed; the commits after 14ea59b change records,
documents and the own checks, not the flow.

The same layout
---------------

``make same-layout SAME_LAYOUT_OTHER=/var/cache/build-rel2`` in the first
clone, the check of commit 85bdd8e, found both levels equal::

    same-layout: delphinus_mod/6_final.def: equal
    same-layout: delphinus_mod/6_final.v: equal
    same-layout: delphinus_mod/6_final.spef: equal
    same-layout: delphinus_mod/6_final.gds: equal
    same-layout: delphinus_mod/delphinus_mod.lef: equal
    same-layout: delphinus_mod/delphinus_mod_fast.lib: equal
    same-layout: delphinus_mod/delphinus_mod_typ.lib: equal
    same-layout: delphinus_mod/delphinus_mod_slow.lib: equal
    same-layout: PASS: filter_lane, delphinus_mod equal in /var/cache/build-rel and /var/cache/build-rel2

(the eight lines of the lane are left out here; all read ``equal``). The
final databases of both levels are byte-equal too (SHA-1 ``ed7a5fce...`` for
the top, ``f3585001...`` for the lane), and so are the whole hand-off folders
``build/views/`` but for their GDS and SPEF, which the check compares without
their dates. The lane's final database also equals ``release-4``'s byte for
byte, so ``release-4``'s spare trial stands for this lane; the top's layout
is new. One stage's database differs in bytes at both levels: the global
route stage's (``5_1_grt.odb``), whose cells, placement, connections and
route guides a dump found equal; the route stage's and every later database
are byte-equal. That difference was not traced further.

A fault of the final stage's hold check
---------------------------------------

Attempt G of record ``lane-area-7``, a lane with no hold repair at global
route, had 12 endpoints under the final stage's hold margin, and its hold
check stopped with signal 11 on the second of them: it asked for each
endpoint's setup slack while it still walked the hold paths, and that query
starts a new search, which frees them. The release builds listed at most
one endpoint, so they passed. Commit 212b751 reads the endpoints first and
then their setup slacks. In the first clone at that commit, ``make
filter_lane-views delphinus_mod-views THREADS=8`` ran the final stage and the
views of both levels again, and ``make same-layout`` then found both levels
equal to the second clone's, the final databases byte-equal as before.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record``:

.. list-table:: Sign-off of ``release-5``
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
       build/signoff/delphinus_mod-...-release``), its record check within
       the bands of the figures just written and its levels check on the
       lane's ``--record`` runs

The lane's figures equal ``release-4``'s, so its rows of ``runs/signoff.csv``
did not change. The top's rows did:

.. list-table:: ``delphinus_mod`` in ``release-5``
   :header-rows: 1

   * - Figure
     - ``release-4``
     - ``release-5``
   * - cells (um2), spares included
     - 391,537
     - 391,460
   * - setup, slow corner (sign-off)
     - +0.1968 ns
     - +0.16188 ns
   * - hold, fast corner (sign-off)
     - +0.0511 ns
     - +0.044118 ns
   * - worst SRAM input, slow corner (sign-off)
     - 0.5306 ns, ``u_sram1`` ``A_DIN[48]``
     - 0.533 ns, ``u_sram1`` ``A_DIN[60]``, against 0.5952 (10.4% to spare)
   * - power of the block, workload / virus / virus at 0.5 (mW)
     - 205.95 / 345.49 / 311.13
     - 205.95 / 345.51 / 311.16
   * - static drop at the virus, VDD / VSS, against 1.2%
     - 0.325% / 0.300%
     - 0.327% / 0.300%
   * - timed and excepted endpoints
     - 26,280 and 4,410
     - 26,280 and 4,410

The route stage's SRAM-input repair took two rounds: the first buffered 9
nets (worst ``u_sram2`` ``A_BIST_EN`` at 0.9542 ns in the flow's
extraction), and the second found none over nine tenths of 0.5952 ns (worst
``u_sram1`` ``A_DIN[60]`` at 0.5330 ns, as sign-off reads it). The flow's
final report gave setup +0.162 ns and hold +0.044 ns at the fast corner with
the budgets counted from the routed mean clock arrival, and its hold check
listed no endpoint under 0.02 ns.

The lane of this run, as in ``release-4``: setup +0.114535 ns, hold
+0.027594 ns, 319,955 um2 of cells, 36.14 / 65.19 / 55.75 mW, worst SRAM
input ``u_bank_q1`` ``A_DIN[32]`` at 0.5299 ns.

Own checks
----------

From the same command, on both final layouts and the ``--record`` runs:

- ``make scan-sim-filter_lane`` PASS (4 chains, 1,954 flops, longest 490, 6
  spare flops accepted on no chain); ``make scan-sim-delphinus_mod`` PASS (21
  chains, 10,228 flops, longest 582, 32 spare flops accepted on no chain).
- ``make xcheck`` PASS; ``make mbist-sim`` PASS (March C- over 20 SRAMs in
  2,578 cycles).
- ``make flat-timing`` PASS: slow corner setup +0.115 ns, hold +0.102 ns; fast
  corner hold +0.028 ns.
- ``make ir-sum`` PASS: 1.25 x (3.96 + 3.34) mV = 0.760% on VDD and 1.25 x
  (3.62 + 3.67) mV = 0.760% on VSS, against 2%.
- ``make sram-share``, tried again as its ``tool:`` row asks, with signoff
  1.6d: the lane's runs pass; the top's fail as before, the pattern SRAMs
  read at half the edges charged 24.95 to 25.04 pJ a read against the
  Liberty's 49.63 (in the workload all four, in the virus and the virus at
  rate 0.5 ``u_sram0`` and ``u_sram2``), 6.560 mW missing in the workload and 3.292 mW in the virus. ``u_sram1`` in the virus at rate 0.5
  passes.
- ``make floorplan-check``: the top passes all 7 items (channels 29.76 um);
  the lane fails its utilization, ``54.6% (319,955 um2 of cells and 372,722
  um2 of macros over a core of 1,268,077 um2)`` against 53% +/- 1, and passes
  its other 5 items. The make command therefore ended with an error, as the
  floorplan check is its last step.

Layout pictures of this run: ``runs/delphinus_mod_routed.png`` and
``runs/delphinus_mod_spares.png`` (the lane's pictures did not change).
