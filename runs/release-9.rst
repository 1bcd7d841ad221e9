release-9: the lane's clock tree without the tree builder's balancing buffers, both levels laid out again
=========================================================================================================

Run ``release-9`` laid out the lane again from its placement with a change
to its clock tree step (commit 1b2fc32), then the top on the new lane's
views, and signed both off with ``--record``. The RTL is that of run
``release-8``. The lane ends at 311,277 um2 of cells, 53.9% of its core with
the SRAMs: inside the specification's 53% +/- 1 and under release-6's
311,627 um2, and ``make floorplan-check`` passes on it. The lane's
cell-area limit of 305,700 um2 is still missed.

The change
----------

The tree builder balances the register tree's latency against the clock
gates' branches and puts delay buffers (``delaybuf_*``) ahead of the side
that it estimates shorter. In run ``release-8`` it put five, and one of them
stood between the root buffer and the register tree's first buffer. A probe
of release-8's database after the clock tree step read the registers' mean
arrival at 2.35 ns and the read-data gates' registers at 2.05 and 2.13 ns,
so that buffer made the registers later than the branches it was to match;
release-8's timing report after global route reads 0.844 ns in it::

     1    0.099    0.179    0.844    1.051 ^ delaybuf_4_clk/X (sg13g2_buf_4)

The lane's flow now takes those buffers out once the tree is built
(``remove_balancing_buffers`` in ``flow/lib/clock.tcl``), before it hangs
the SRAMs, the port registers, the south band and the table's gate to
targets of its own. The port registers' chain also takes the buffer count
that brings them nearest their target without arriving after it, the rule
that run ``release-8`` tried as attempt B and did not land. Placement's
estimate reads these chains early: in run ``release-7`` a chain 0.030 ns
after its target left the ``window`` registers only 0.035 ns ahead of the
mean once routed, and 274 endpoints took hold cells.

Attempts from release-8's placement
-----------------------------------

Both ran the clock tree step and global route only, in scratch worktrees at
``THREADS=8``, from a copy of release-8's build folder.

.. list-table::
   :header-rows: 1

   * - Attempt
     - registers' mean arrival (placement's estimate)
     - port registers
     - cells after the tree / after global route (um2)
     - setup at global route
   * - ``release-8`` as built
     - 2.338 ns
     - 10 buffers, 0.049 ns before the target
     - 304,128 / 309,050
     - -1.076 ns
   * - E: balancing buffers taken out
     - 2.109 ns
     - 9 buffers, 0.059 ns after the target
     - 302,722 / 307,474
     - -0.460 ns
   * - F: E, and the chain at or before its target
     - 2.109 ns
     - 8 buffers, 0.069 ns before the target
     - 303,050 / 307,544
     - -0.200 ns

E's port chain landed after its target, the case that cost release-7 its
hold cells, so F was taken; F's clock tree step added 343 um2 more hold
cells than E's (425 against 82), on short paths that the earlier port
registers start. Release-6, the best lane before, read 302,727 and 308,424
um2 at these stages. A probe of F after the tree read the read-data gates'
registers 0.17 and 0.08 ns after the registers' mean, with no delay buffer
left.

The lane
--------

Commit 1b2fc32 was built by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
in main's build folder, which held run ``release-8``; synthesis, floorplan
and placement were up to date by their stamps, and the lane ran again from
the clock tree step. Its clock tree step and global route gave F's figures
again. The port registers and the table's gate::

    Clock: 172 registers of clkport through 8 buffers at 1.820 to 1.859 ns, mean 1.841, against a target of 1.909 ns
    Clock: gate u_table_gate.u_cell through 8 buffers: 45 registers at 1.844 to 1.857 ns against a target of 1.909 ns

The route stage read setup -0.163 ns as routed, buffered or sized 38 cells
and routed 226 nets again. The final stage's hold rounds listed 54, 7 and 0
endpoints, none of them port registers (20 at bank i1's inputs, 18 at
``word_q0``)::

    Routed timing, final, budgets from the routed mean arrival: setup WNS 0.232 ns, TNS 0.000 ns, hold slow 0.153 ns, hold fast 0.060 ns
    Area 6_final: cells 311277 um2, macros 372722 um2, core 1268077 um2, utilization 53.9%

.. list-table:: ``filter_lane`` in ``release-9``
   :header-rows: 1

   * - Figure
     - ``release-6``
     - ``release-8``
     - ``release-9``
   * - cells (um2), spares included
     - 311,627
     - 313,612
     - 311,277
   * - utilization with the SRAMs (specification: 53% +/- 1)
     - 53.97%
     - 54.1%
     - 53.9% (53.94%)
   * - stages: clock tree, global route, route, final (um2)
     - 302,727, 308,424, 310,611, 311,627
     - 304,128, 309,050, 312,619, 313,612
     - 303,050, 307,544, 310,279, 311,277
   * - final stage's hold rounds (endpoints); hold cells (um2)
     - 50, 13, 1
     - 54, 3, 0; 831
     - 54, 7, 0; 875
   * - setup, slow corner (sign-off)
     - +0.19632 ns
     - +0.18137 ns
     - +0.231594 ns
   * - hold, fast corner (sign-off)
     - +0.060805 ns
     - +0.060348 ns
     - +0.060467 ns
   * - power, workload / virus / virus at 0.5 (mW)
     - 35.669 / 64.158 / 55.124
     - 35.657 / 64.37 / 55.429
     - 35.550 / 64.181 / 55.237
   * - worst SRAM input slew, slow corner (sign-off)
     - 0.530175 ns
     - 0.5328 ns
     - 0.5304 ns, ``u_bank_i0`` ``A_DIN[43]``
   * - static drop at the virus (sign-off)
     - 0.276%
     - 0.264%
     - 0.263%

The stages' cell area comes from ``scripts/area_breakdown.py``. Sign-off
with ``--record`` ended ``SIGNOFF PASS filter_lane-workload: 30 passed``, and
the same in ``virus`` and ``virus_half``.

A stricter antenna deck
-----------------------

The sign-off command's notes give a stricter copy of the kit's antenna deck,
in which a net's diffusion protects it only through an antenna diode, since
the kit's deck counts a driver that only a higher metal joins. It was made
as the notes give it (``sed`` on the kit's ``antenna.drc``, outside the
repository) and run with ``klayout -b`` on four GDS files. Sign-off does
not run it, and no check of the project's own does.

.. list-table::
   :header-rows: 1

   * - GDS
     - nets over 200 (Ant.b, cumulative metal)
     - worst ratio
   * - release-8's lane
     - 10: nine into SRAM inputs, one into an ``sg13g2_nand2_1``
     - 247.4, 231.6, 221.5, then 200.2 to 211.8
   * - release-8's top, lanes included
     - the lane's 10 once, and 3 of the top's own, into pattern SRAM inputs
     - 201.2 to 203.5 at the top's own
   * - release-9's lane
     - 1, into bank q1
     - 238.2
   * - release-9's top, lanes included
     - the lane's 1 once, and 2 of the top's own, into pattern SRAM
       ``u_sram3`` and an ``sg13g2_nand2_1``
     - 202.1 and 200.2 at the top's own

The notes let a ratio up to 220 stand. The deck flags a gate inside the
SRAM, so the net is named here only by the nearest input pin along the
SRAM's edge: ``A_ADDR[6]`` of bank q1 for release-9's net, whose ratio is
171.4 on Metal2 and 63.2 on Metal4. ``signoff/pending`` lists it.

The top
-------

The top was built on that lane's views by the same command, from its
floorplan (its synthesis was up to date by its stamp). Its final stage's
hold rounds listed 12 and 1 endpoints. Sign-off with ``--record`` ended
``SIGNOFF PASS delphinus_mod-workload: 31 passed``, and the same in
``virus`` and ``virus_half``.

.. list-table:: ``delphinus_mod`` in ``release-9``
   :header-rows: 1

   * - Figure
     - ``release-8``
     - ``release-9``
   * - cells (um2)
     - 398,190
     - 397,958
   * - setup, slow corner (sign-off)
     - +0.21658 ns
     - +0.119907 ns
   * - hold, fast corner (sign-off)
     - +0.066294 ns
     - +0.062238 ns
   * - power, workload / virus / virus at 0.5 (mW)
     - 204.43 / 342.43 / 310.26
     - 204.047 / 341.869 / 309.797
   * - static drop at the virus (sign-off)
     - 0.350%
     - 0.370%
   * - timed and excepted endpoints
     - 26,300 and 4,256
     - 26,292 and 4,240
   * - worst SRAM input slew, slow corner (sign-off)
     - 0.5237 ns, ``u_sram1`` ``A_WEN``
     - 0.5283 ns, ``u_sram1`` ``A_DIN[34]``
   * - spares
     - 52 gate and 4 full clusters, 5,066 um2
     - 50 gate and 4 full clusters, 4,910 um2

The top's setup margin fell from +0.217 to +0.120 ns, under release 1.1's
+0.294 ns; the top's margins are not a target of this release, and the
worst path was not read in this run.

Own checks
----------

From the same command, on this build:

- ``make scan-sim`` PASS at both levels (lane: 4 chains, 1,955 flops; top:
  21 chains, 10,276 flops, longest 594).
- ``make xcheck``, ``make reset-check`` (three rules at both levels) and
  ``make mbist-sim`` (March C- over 20 SRAMs in 2,578 cycles) PASS.
- ``make flat-timing`` PASS: slow corner setup +0.120 ns, hold +0.123 ns;
  fast corner hold +0.060 ns.
- ``make ir-sum`` PASS: 0.790% of VDD and 0.700% of VSS at 1.25 times the
  virus.
- ``make sram-share`` FAIL on its ``tool:`` row only: the pattern SRAMs read
  at half the edges show 24.95 to 25.03 pJ a read, as in every run before.
- ``make floorplan-check`` PASS at both levels: the lane's six checks, its
  utilization 53.9% among them, and the top's seven.

The command therefore ended with an error, from ``make sram-share`` alone.

Spare trial
-----------

``make spare-trial-signoff THREADS=4``, on this lane's final database while
the top was built, chose net ``net6547``, 1,326.9 um from ``place6548/X`` to
``_32704_/B1``, and the spare buffer ``spare_f0_buf`` (no detour)::

    Spare trial: setup slack at _32704_/B1 before: 2.271 ns
    Spare trial: 0 nets over the antenna rule after routing
    Spare trial: 0 cells new, moved or changed
    Spare trial: setup slack at _32704_/B1 after: 2.028 ns (2.271 ns before)

Sign-off of the trial ended ``SIGNOFF PARTIAL filter_lane-spare-trial (not
signed off): 9 passed``: frozen (7 of 7 items, 0 cells added, removed,
resized or moved, 7 nets rerouted), placement, equiv, antenna, routing, lvs,
drc (3 of 3, 1,359 s), electrical and slack (setup +0.231526 ns, hold
+0.060374 ns). The other checks were not run on the trial.

Not run
-------

A second clean build at another ``THREADS``, and the ``--release`` runs. The
build was main's, not a clean clone, and the lane's synthesis, floorplan and
placement are those of run ``release-8``. The top's worst setup path was
not read.
