Release notes
=============

Release 1.2 (not released)
--------------------------

Release 1.2 is to add spare cells at both levels, recover the lane's cell
area and make each build repeat its layout at any ``THREADS``, with the
function, ports, power grid and limits of release 1.1, and an outline grown
within the die-area goals for the antenna diodes beside the SRAM inputs
(Specification, section RTL freeze). Main holds
its flow. Run ``release-6`` ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` as one command on a clean clone of commit 745c392,
then the release runs on the same build. It is not released yet: the top's
layout has not been compared with a second clean build at another
``THREADS`` (the second build of ``release-6`` was stopped in the top's
route stage; its lane was byte-equal). Release 1.1 (below) stays the
delivered block.

.. list-table::
   :header-rows: 1

   * - Item
     - State in ``release-6`` (commit 745c392)
   * - spares
     - lane: 40 gate and 3 full clusters, 3,877 um2; top: 52 gate and 4 full
       clusters, 5,066 um2 (Implementation, section Spare cells)
   * - lane cells, at most 305,700 um2
     - missed: 311,627 um2, 53.97% of the core with the SRAMs, inside the
       specification's 53% +/- 1 (319,955 um2 in ``release-5``; records
       ``lane-area-7`` to ``lane-area-10``)
   * - lane margins no smaller than release 1.1's
     - met: setup +0.19632 ns (+0.18096), hold +0.060805 ns (+0.058455)
   * - SRAM inputs, at most 0.565 ns at the slow corner
     - lane 0.530175 ns; top 0.517941 ns
   * - same layout at another ``THREADS``
     - ``release-5``: both levels equal from clean clones at ``THREADS=8``
       and ``THREADS=4``; ``release-6``: the lane's final database
       byte-equal in a second clone at ``THREADS=4``, the top not compared
   * - spare trial in metal only
     - the nine checks pass on ``release-6``'s lane (``make
       spare-trial-signoff``)
   * - sign-off
     - both levels: SIGNOFF PASS in all three variants with ``--record``,
       and again with ``--release`` on the same build
   * - own checks
     - scan shift at both levels, unknown outputs, MBIST, flat timing, the
       summed IR drop and the floorplan check pass (the lane's utilization
       54.0%); ``make sram-share`` fails on its ``tool:`` row

Main then changed what a reset does to a write in flight, so ``release-6``
no longer shows main's RTL:

- A ``COEF`` or ``PATTERN`` write that the core carried out before ``rst_n``
  fell reaches the SRAMs. Every SRAM pin changes only on ``clk`` edges,
  since the registers that drive the pins have no reset.
- A write that the core carries out in the cycle in which ``reg_rst_n``
  falls is done whole, since ``access_valid`` has no reset.
- A ``PATTERN`` write reaches its SRAM one ``clk`` edge later than before,
  on the second edge after the edge that starts its landing cycle, as a
  ``COEF`` write does.
- The top's bench has a twelfth run, ``test=reset_write``, and ``make
  reset-check`` checks the structure (Implementation, section Resets).
- The final stage of both levels has a setup round ahead of its hold rounds,
  and the top's hold rounds repair to 0.06 ns, as the lane's do.
- The lane's valid pipeline starts at a stage that ``rst_n`` clears, so an
  input present at the last edge of a lane reset gives no sample; the lane's
  bench has a sixth run, ``test=reset_inputs``, and ``make reset-check`` a
  third rule.
- The lane's clock tree step takes out the tree builder's latency-balancing
  delay buffers, and hangs the port registers at or before their target.
- Both levels put an antenna diode beside each SRAM input whose net a cell
  other than a tie cell drives, and ``make strict-antenna`` runs the kit's
  antenna deck in the stricter form that the sign-off command's notes give
  on both levels' GDS (Implementation, sections Antenna diodes and Strict
  antenna check).
- The flow's cell Liberty gives the antenna diode's input a fanout load of 0,
  as sign-off counts fanout; the lane's south band is clocked 0.15 ns ahead of
  the registers' mean; the lane's final setup round sizes to 0.3 ns; and both
  levels are built at the grown outline, the lane 942.72 x 1,379.70 um and the
  top 3,920.64 x 1,961.82 um.

Run ``release-9`` laid out both levels of it again (commit 1b2fc32's flow)
and signed them off with ``--record``: SIGNOFF PASS at both levels in all
three variants. The lane's cells take 311,277 um2, 53.9% of its core with
the SRAMs, inside the specification's band of 53% +/- 1, and ``make
floorplan-check`` passes. Lane setup +0.231594 ns and hold +0.060467 ns.
Top setup +0.119907 ns and hold +0.062238 ns (release 1.1: +0.294 and +0.056
ns). Own checks pass but ``make sram-share`` (its ``tool:`` row). The spare
trial passed its nine checks on the new lane. That layout was not built a
second time at another ``THREADS``, and the release runs were not made.

Run ``release-10`` laid out both levels with the SRAM input diodes (commit
1686be8) from an empty build folder and signed them off with ``--record``:
SIGNOFF PASS at both levels in all three variants. Lane setup +0.06945 ns
and hold +0.060847 ns, 317,135 um2 of cells, 54.40% of its core with the
SRAMs; top setup +0.102248 ns and hold +0.064612 ns, 402,309 um2. ``make
strict-antenna`` passes: one lane net at 202.297 and one of the top's own at
200.478, within the 220 that the notes let stand. The other own checks pass but
``make sram-share`` (its ``tool:`` row) and ``make floorplan-check``, which
fails on the lane's utilization. The spare trial
passed its nine checks on the new lane. That layout was not built a second
time at another ``THREADS``, and the release runs were not made.

Run ``release-11`` laid out both levels of commit 4058a94 at the grown
outline and signed them off with ``--record``. The lane fills 53.88% of its
core with the SRAMs, inside the specification's band, with setup +0.26355 ns
and hold +0.060634 ns, and 317,105 um2 of cells. It fails sign-off's
``clocks`` check on port skew (0.60086 ns against 0.5, two of bank Q0's
read-data registers) and its ``electrical`` check on the slew at bank Q0's
``A_DIN[9]`` (0.6797 ns against 0.5952), in all three variants. The top passes every check of its own, at setup
+0.23258 ns and hold +0.064441 ns with 403,679 um2, and fails ``levels``
because the lane fails. The own checks pass but ``make sram-share`` (its
``tool:`` row), ``make floorplan-check`` included, and ``make
strict-antenna`` finds no net over 200. That layout was not built a second
time at another ``THREADS``, and the release runs were not made.

Known limits of this state, in run ``release-11`` and listed in
``signoff/pending``: the lane fails sign-off on port skew at two of bank
Q0's read-data registers (0.60086 ns against 0.5) and on the slew at bank
Q0's ``A_DIN[9]`` (0.6797 ns against 0.5952 at the slow corner). Its cells
take 317,105 um2, 11,405 um2 over its limit of 305,700 um2, of which the 868
diodes beside its SRAMs' inputs take 4,725 um2; it fills 53.88% of the grown
core with the SRAMs. The top's setup margin, +0.23258 ns, is under release
1.1's +0.294 ns; its hold margin, +0.064441 ns, is above release 1.1's
+0.056 ns, and the top's margins are not a target of this release.
Record ``release-5`` gives the cause that made the top's
layout differ from build to build in release 1.1's flow and in
``release-4``: buffers removed in an order that followed memory addresses.

Release 1.1
-----------

Release 1.1 replaces release 1.0. It has the same RTL, ports, outlines and
power grid, and the same kinds of views, from a new layout of the filter lane
and a new layout of the top built on it. The lane now fills 53.99% of its core, inside the specification's
53% +/- 1, where release 1.0's lane filled 56.4%.

Both levels pass sign-off and every project check passes but ``make
sram-share``, which fails on a fault of the sign-off command's power analysis
(listed in ``signoff/pending`` as a fault of the tool, with ``make ir-sum``
adding the missing power to the summed drop). ``make signoff
SIGNOFF_FLAGS=--release`` ran as one command on the layouts of runs
``lane-area-6`` and ``top-area-2``, and every sign-off run of both levels,
for the workload and both rates of the virus, ended SIGNOFF PASS (run
``release-3``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - 9f12a83, from which ``make handoff`` gathered the views; commit
       207e1b2, the release, adds only these notes
   * - working tree at ``make handoff``
     - clean, as ``manifest.json`` records it
   * - run of ``filter_lane``
     - ``lane-area-6`` (flow of commit 46fc461, final stage with its hold
       repair of commit 1c03bd5)
   * - run of ``delphinus_mod``
     - ``top-area-2`` (commit 1c03bd5), on the lane views of ``lane-area-6``
   * - sign-off
     - ``release-3`` (``make signoff`` at commit a87a54b; the figures recorded at 4cd0677)
   * - SHA-256 of ``manifest.json``
     - 9b6982e0785737ff17f3c86def258bbfa5b2da1d63cb9d47f02a1340df1be5ed

The deliverables are those of release 1.0, listed under its Contents below,
gathered by ``make handoff RUN_filter_lane=lane-area-6
RUN_delphinus_mod=top-area-2``.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, the benches, the constraints and the top's flow are those of
release 1.0. The lane's flow changed, and the top was built again because its
placement and sign-off read the lane's views:

- The lane shares tie cells between neighbouring pins: at most eight cell
  pins or four SRAM pins to a tie cell, binned by each pin's own position
  (record ``lane-area-6``). Release 1.0 gave each of 2,165 tied pins a tie
  cell of its own; release 1.1 has 323.
- The lane's clock tree is built from ``sg13g2_buf_4``, in place of
  ``sg13g2_buf_16``, and its cells are placed at a density of 0.56 (record
  ``lane-area``).
- The final stage of both levels checks hold on the extracted layout with the
  port budgets counted from the routed mean clock arrival, as sign-off counts
  them, and puts a delay cell in front of each endpoint under 0.02 ns. In the
  lane it added one cell in front of ``table_data[1]``'s scan input; in the
  top it listed no endpoint.
- The lane's scan chains hold 489, 487, 490 and 488 flip-flops (release 1.0:
  489, 488, 489, 488), since they are stitched by location on the new
  placement. The top's chains are unchanged.
- The lane draws 36.0 / 64.8 / 55.5 mW in the workload, the virus and
  ``virus_half`` (release 1.0: 44.8 / 74.8 / 65.7), and the whole block
  204.8 / 343.0 / 309.2 mW (release 1.0: 240.2 / 383.1 / 350.3). The tap
  currents in Integration, section Supply, are those of release 1.1.

.. list-table:: Sign-off runs (run ``release-3``, ``make signoff SIGNOFF_FLAGS=--release``)
   :header-rows: 1

   * - Level
     - Variant
     - Result
   * - ``filter_lane``
     - ``workload``, ``virus``, ``virus_half``
     - SIGNOFF PASS, 31 passed in each
   * - ``delphinus_mod``
     - ``workload``, ``virus``, ``virus_half``
     - SIGNOFF PASS, 32 passed in each

The checks ``frozen`` and ``rebuilt`` do not apply to either level, nor
``levels`` to the lane. A release of over 10,000 cells leaves out the kit's
extra DRC rules, so these runs checked the main rules (590). The extra rules
ran on the same GDS in runs of their own: the lane's in its ``--record`` runs
(record ``lane-area-6``), the top's in a DRC run with them (record
``release-3``). None found a marker.

.. list-table:: Figures of release 1.1 (run ``release-3``)
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup at the slow corner
     - +0.181 ns
     - +0.294 ns
   * - hold at the fast corner
     - +0.058 ns
     - +0.056 ns
   * - cell area
     - 311,935 um2, 53.99% of the core with the SRAMs
     - 385,164 um2
   * - static IR drop under the virus, VDD / VSS
     - 0.29% / 0.31%, against 0.4%
     - 0.36% / 0.27%, against 1.2%

.. list-table:: Project checks (run ``release-3``)
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain (``make scan-sim``)
     - PASS at both levels: the lane's 4 chains, 1,954 flip-flops, the longest
       490, and the block's 21 chains, 10,228 flip-flops, the longest 582
   * - unknown outputs after reset (``make xcheck``)
     - PASS
   * - MBIST on the netlists (``make mbist-sim``)
     - PASS, March C- over all 20 SRAMs, ``mbist_done`` seen 2,578 edges after the first edge that samples ``mbist_mode`` high, both counted
   * - flat timing across both levels (``make flat-timing``)
     - PASS at both corners: setup +0.181 ns at the slow corner, hold
       +0.056 ns at the fast one, with the ports constrained as the top's
       views resolve them. The first run of ``make signoff`` read the
       source SDC on the flat netlist and failed hold at -0.050 ns, since
       the mean clock arrival then took in the lanes' registers; record
       ``release-3`` gives the cause and the change
   * - summed IR drop at 1.25 times the higher virus (``make ir-sum``)
     - PASS, 0.815% on VDD and 0.731% on VSS against 2%
   * - SRAM share of power (``make sram-share``)
     - FAIL as expected, a fault of the tool: the top's pattern SRAMs are
       charged about 25.0 pJ a read against the Liberty's 49.63, 6.6 mW
       missing in the workload and 3.3 mW under the virus. In ``virus_half``
       the top's ``u_sram1``, read at every edge, is charged 49.64 pJ a
       read, at the check's bound. The lane's SRAMs pass
   * - floorplan and scan targets (``make floorplan-check``)
     - PASS at both levels: the lane's utilization 53.99%, channels of
       29.76 um, and each row under a lane holds that lane's 232 input
       diodes and nothing else

Known limits
~~~~~~~~~~~~

Those of release 1.0 below, but for the lane's utilization, which is now
inside its band. In addition:

- The worst input slew at the slow corner is ``A_DIN[51]`` of the pattern
  SRAM ``u_sram1``, 0.5915 ns against the SRAM's limit of 0.5952 ns: it
  passes by 3.7 ps (release 1.0: 0.5799 ns on the same pin, from a probe).
- The lane's layout leaves about 120 um2 of cells before its utilization
  leaves the band, so a later repair that adds cells to it needs room found
  elsewhere first.
- A reset that falls while a write is carried out can lose or split it. A
  ``COEF`` or ``PATTERN`` write that the core carried out just before
  ``rst_n`` fell is lost, since ``rst_n`` clears the registers that carry
  it to the SRAMs. The same clear reaches the SRAM pins between clock edges
  and can write a row that nobody addressed. ``reg_rst_n`` in the cycle that
  carries out a write can load part of it. Release 1.0 has the same fault.
  Main fixes it (run ``release-7``).
- Release 1.1's top does not rebuild from commit 207e1b2. A clean checkout
  built with ``make signoff THREADS=8`` gave the lane of ``lane-area-6``
  again, but a top with 384,910 um2 of cells and 26,280 timed and 4,410
  excepted endpoints (``top-area-2``: 385,164 um2, 26,285 and 4,420), and its
  sign-off record check failed in all three variants. Its flow removes
  buffers at the top's through-bus and DAC ports in an order that follows
  memory addresses, so each build of its top places and routes differently
  (record ``release-5``); the endpoint counts are not explained by that.
  Start any change to release 1.1 from the views and GDS that ``make
  handoff`` gathered, not from a rebuild.


Release 1.0
-----------

Release 1.0 is the first delivery of Delphinus-MOD to chip integration. It
holds the top level ``delphinus_mod`` with its four hardened filter lanes, at
full size, routed to GDS in IHP SG13G2. Both levels are built at the outlines
of RTL freeze.

Both levels pass sign-off. ``make signoff`` ran as one command on the layouts
of run ``top-closure-7``, and every sign-off run of both levels, for the
workload and both rates of the virus, ended SIGNOFF PASS. The release runs
(``signoff run --release``) passed at both levels on the same layouts (run
``release-2``). The block is not signed off in full, because one target that
the project checks on its own is missed: the lane's utilization is 56.4%
against the specification's 53% +/- 1. The release is delivered from these
layouts with that item open.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - f33b5df, from which ``make handoff`` gathered the views; commit
       cbec29e, the release, adds only these notes
   * - working tree at ``make handoff``
     - clean, as ``manifest.json`` records it
   * - run of ``filter_lane``
     - ``closure-7`` (commits 8240aab and 02631d6), from the global route of
       ``closure-6``, built again from nothing in ``top-closure-7``
   * - run of ``delphinus_mod``
     - ``top-closure-7`` (commit bd4bc45), on the lane views of ``closure-7``
   * - sign-off
     - ``release-2`` (commit 93d84e1)
   * - SHA-256 of ``manifest.json``
     - 8e613740533375ecc3c1290fff2e321edab1ac40f638c2d2a7d5c3eb82575cd9

Contents
--------

``make handoff`` gathers the views of both levels into ``build/handoff/``
with a manifest, as Integration, section Views, describes.

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
   * - GDS, LEF, Liberty at the slow, typical and fast corners, netlist and
       SPEF of both levels
     - ``build/handoff/LEVEL/``
   * - SDC of the ``func``, ``shift`` and ``mbist`` modes of both levels
     - ``build/handoff/LEVEL/``
   * - power virus stimulus, at 0x7FC00000 and at 0x80000000
     - ``tests/cases/virus.*``, ``tests/cases/virus_half.*`` and the lane's
       ``tests/cases/lane_virus*.hex``, written by
       ``tests/generate_cases.py``
   * - static IR drop of each rail under the virus, at both levels
     - sign-off's reports, ``build/signoff/LEVEL-VARIANT/report.json``, and
       ``make ir-sum``
   * - MBIST pass on the final netlists of all levels
     - ``make mbist-sim``
   * - specification, interface, implementation, constraints, verification,
       integration notes and design review
     - ``doc/``
   * - records of the layout runs
     - ``runs/``

Sign-off
--------

The block is signed off when every sign-off run below gives SIGNOFF PASS and
every project check passes, on the layouts of the runs named above.

.. list-table:: Sign-off runs (run ``release-2``)
   :header-rows: 1

   * - Level
     - Variant
     - ``make signoff``
     - ``--release``
   * - ``filter_lane``
     - ``workload``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - ``filter_lane``
     - ``virus``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - ``filter_lane``
     - ``virus_half``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - ``delphinus_mod``
     - ``workload``
     - SIGNOFF PASS, 32 passed
     - SIGNOFF PASS, 32 passed
   * - ``delphinus_mod``
     - ``virus``
     - SIGNOFF PASS, 32 passed
     - SIGNOFF PASS, 32 passed
   * - ``delphinus_mod``
     - ``virus_half``
     - SIGNOFF PASS, 32 passed
     - SIGNOFF PASS, 32 passed

The checks ``frozen`` and ``rebuilt`` do not apply to either level, nor
``levels`` to the lane. The runs of ``make signoff`` check DRC with the kit's
main and extra rules. A release of over 10,000 cells leaves out the extra
rules, which the runs of ``make signoff`` cover on the same GDS.

.. list-table:: Project checks (run ``release-2``)
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain (``make scan-sim``)
     - PASS at both levels: the lane's 4 chains, 1,954 flip-flops, the longest
       489, and the block's 21 chains, 10,228 flip-flops, the longest 582
   * - unknown outputs after reset (``make xcheck``)
     - PASS
   * - MBIST on the netlists (``make mbist-sim``)
     - PASS, March C- over all 20 SRAMs, ``mbist_done`` seen 2,578 edges after the first edge that samples ``mbist_mode`` high, both counted
   * - flat timing across both levels (``make flat-timing``)
     - PASS at both corners: setup +0.058 ns at the slow corner, hold
       +0.002 ns at the fast one
   * - summed IR drop at 1.25 times the higher virus (``make ir-sum``)
     - PASS, 0.887% on VDD and 0.840% on VSS against 2%
   * - SRAM share of power (``make sram-share``)
     - FAIL as expected, a fault of the tool: the top's pattern SRAMs are
       charged about 25.0 pJ a read against the Liberty's 49.63, 6.6 mW
       missing in the workload and 3.3 mW under the virus. In ``virus_half``
       the top's ``u_sram1``, read at every edge, is charged 49.64 pJ a
       read, 0.002 pJ over the check's bound. The lane's SRAMs pass
   * - floorplan and scan targets (``make floorplan-check``)
     - FAIL: the lane's utilization, 56.4% against 53% +/- 1. Every other rule
       passes at both levels, and each row under a lane holds that lane's 232
       input diodes and nothing else

Setup passes by 0.134 ns in the lane and 0.058 ns in the top at the slow
corner, and hold by 0.001 ns and 0.008 ns at the fast corner. The block draws
240.2 mW in the workload, 383.1 mW under the virus at 0x7FC00000 and
350.3 mW at 0x80000000, so the virus at 0x7FC00000 is the one signed off
(each lane 44.8, 74.8 and 65.7 mW). Under that virus the top drops 0.38% on
VDD and 0.31% on VSS against its 1.2% share, and the lane 0.33% and 0.36%
against its 0.4%, fed at the top's vias only. Run ``closure-6`` records the
attempts that did not close the setup miss of one lane tap, ``closure-7`` the
repair on the routed wires that closed it, and ``top-closure-5`` to
``top-closure-7`` the repair of the pattern SRAMs' input slews at the top.

The lane's utilization grew after the outline was frozen, when the product
was split over two cycles and hold repair added cells. A change of the lane's
flow that shares tie cells between neighbouring pins and builds the lane's
clock tree from ``sg13g2_buf_4`` (records ``lane-area`` and ``lane-area-6``)
is not part of this release, since a new lane means building and signing off
the top again.

After release 1.0
~~~~~~~~~~~~~~~~~

That change, with SRAM pins at most four to a tie cell and a hold repair in
the final stage at the port budgets that sign-off reads, was built and signed
off after this release (runs ``lane-area-6``, ``top-area-2`` and
``release-3``) and is delivered as release 1.1 above.

Changes from the first pass
---------------------------

The first pass (runs ``route-3`` and ``top-route-1``) was routed and run
through sign-off but not delivered. Release 1.0 differs from it in these
points:

- The lane computes its product over two cycles, because the single-cycle
  16 x 8 multiply missed setup by 0.721 ns. Lane latency is 9 cycles, and the
  first sample follows a starting trigger by 12 edges of ``clk``.
- The top registers the constellation table's read entry ahead of the
  register bank's read multiplexer, gives the pattern reader's word selection
  a stage of its own (fetch latency 5 cycles), and releases the core reset
  through a registered copy beside each register group, because these paths
  missed setup and recovery in the first pass.
- Both levels are built at the outlines derived at RTL freeze, the lane at
  938.88 x 1,372.14 um and the top at 3,905.28 x 1,954.26 um.
- The top's grid reaches each lane at two rows of vias, under 40 um TopMetal2
  bars along the lanes' north ends and under a 24 um VSS feed bar with VDD
  bars either side over the lanes' first two rows. The strip has 15 um
  TopMetal2 straps every 48 um and 10 um TopMetal1 straps every 50 um for
  each net. The lane's analysis is fed at those vias only.
- The tap pins are 30 um wide at the die's edge, centred on the 5 nm grid
  (390.530, 1,171.585, 1,952.640, 2,733.695 and 3,514.750 um).
- The west pins stand at 1.68 um, every fourth Metal3 track, because at
  every second track global routing overflowed inside the west edge. The
  east pins stay at 0.84 um.
- The IR-drop limit is shared as 1.2% for the top and 0.4% for a lane at the
  virus's power.
- The flow judges timing at sign-off's wire capacitance, and repeats antenna
  repair after routing.
- The top places the register that captures each pattern SRAM output beside
  the SRAM's pins, and drives every lane input from a repeater under its pin.
- The virus takes its corners in pairs of one sign, so that the window
  switches with the coefficients, and it also runs at rate 0.5
  (``virus_half``). The higher of its two powers is signed off.

Known limits
------------

The functional limits are listed in Integration, section Known limits. In
addition:

- Sign-off's power analysis charges a pattern SRAM that is read at half the
  clock edges only half its read energy, so the top's power figures read a few
  milliwatts low. ``make sram-share`` measures the difference, and
  ``signoff/pending`` keeps it as a fault of the tool.
- The lane's utilization is 56.4% against 53% +/- 1, as described under
  Sign-off.
- The kit's metal density rules were not run at either level, and the
  block holds no metal fill. Fill and density are left to the chip.
- The top's sign-off takes about 80 minutes a run, most of it in the kit's
  extra DRC rules, which run flat on one thread each.
- The LEF of each level gives no antenna gate area on its input pins.
