Release notes
=============

Release 1.0
-----------

Release 1.0 is the first delivery of Delphinus-MOD to chip integration. It
holds the top level ``delphinus_mod`` with its four hardened filter lanes, at
full size, routed to GDS in IHP SG13G2. Both levels are built at the outlines
of RTL freeze.

Release 1.0 is not signed off, because the top is not. The lane's layout is
finished and signed off for the workload and both rates of the virus (run
``closure-7``), and passes the release bars as well (run ``release-1``). The
top's layout (run ``top-closure-7``) is routed at its frozen outline on those
lane views. Its sign-off runs passed every check that they reached, the
electrical check among them, but their DRC had not ended when the session
handed in its work, so they gave no verdict. ``make signoff`` has run from a clean checkout as one command but
not to its end, and no release run of the top has passed, so the release
commit and its manifest are not known. The fields marked "to be filled" are
completed from the release's own runs when it is cut.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - commit
     - to be filled
   * - working tree at ``make handoff``
     - to be filled (clean, as ``manifest.json`` records it)
   * - run of ``filter_lane``
     - ``closure-7`` (commits 8240aab and 02631d6), from the global route of
       ``closure-6``
   * - run of ``delphinus_mod``
     - ``top-closure-7`` (commit bd4bc45), on the lane views of ``closure-7``
   * - SHA-256 of ``manifest.json``
     - to be filled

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

.. list-table:: Sign-off runs
   :header-rows: 1

   * - Level
     - Variant
     - Verdict
   * - ``filter_lane``
     - ``workload``
     - SIGNOFF PASS (``closure-7``), and with ``--release`` (``release-1``)
   * - ``filter_lane``
     - ``virus``
     - SIGNOFF PASS (``closure-7``), and with ``--release`` (``release-1``)
   * - ``filter_lane``
     - ``virus_half``
     - SIGNOFF PASS (``closure-7``), and with ``--release`` (``release-1``)
   * - ``delphinus_mod``
     - ``workload``
     - no verdict: 27 checks passed, DRC unfinished (``top-closure-7``)
   * - ``delphinus_mod``
     - ``virus``
     - no verdict: 27 checks passed, DRC unfinished (``top-closure-7``)
   * - ``delphinus_mod``
     - ``virus_half``
     - no verdict: 27 checks passed, DRC unfinished (``top-closure-7``)

.. list-table:: Project checks
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain (``make scan-sim``)
     - PASS at both levels: the lane's 4 chains, 1,954 flip-flops, the longest
       489 (``closure-7``), and the block's 21 chains, 10,228 flip-flops, the
       longest 582 (``top-closure-7``)
   * - unknown outputs after reset (``make xcheck``)
     - PASS (``closure-7`` and ``top-closure-7``)
   * - MBIST on the netlists (``make mbist-sim``)
     - PASS, March C- over all 20 SRAMs in 2,578 cycles (``closure-7`` and
       ``top-closure-7``)
   * - flat timing across both levels (``make flat-timing``)
     - PASS at both corners: setup +0.058 ns at the slow corner, hold
       +0.002 ns at the fast one (``closure-7`` and ``top-closure-7``)
   * - summed IR drop at 1.25 times the higher virus (``make ir-sum``)
     - PASS, 0.901% on VDD and 0.857% on VSS against 2% (``closure-7`` and
       ``top-closure-4``)
   * - SRAM share of power (``make sram-share``)
     - FAIL as expected, a fault of the tool: the top's pattern SRAMs are
       charged about 25.0 pJ a read against the Liberty's 49.63, 6.6 mW
       missing in the workload and 3.3 mW under the virus
       (``top-closure-4``). In ``virus_half`` the top's ``u_sram1``, read at
       every edge, is charged 49.64 pJ a read, 0.002 pJ over the check's
       bound. The lane's SRAMs pass (``closure-7``)
   * - floorplan and scan targets (``make floorplan-check``)
     - FAIL: the lane's utilization, 56.4% against 53% +/- 1 (``closure-7``).
       Every other rule passes at both levels, and each row under a lane holds
       that lane's 232 input diodes and nothing else (``top-closure-7``)

The lane's runs of all three variants each pass 30 checks, DRC, LVS,
antennas, slew, setup, hold and static IR drop among them. The checks
``frozen``, ``rebuilt``, ``levels`` and ``record`` do not apply to the lane.
Setup passes by 0.134 ns at the slow corner and hold by 0.001 ns at the fast
corner. The lane draws 44.8 mW in the workload and 74.8 mW under the virus at
0x7FC00000 and 65.7 mW at 0x80000000 (run ``closure-7``), so the virus at
0x7FC00000 is the one signed off. Its static
drop under that virus is 0.33% on VDD and 0.36% on VSS against its 0.4%
share, fed at the top's vias only. Run ``closure-6`` records the attempts
that did not close the setup miss of one tap, and run ``closure-7`` the
repair of setup on the routed wires that closed it. The lane's utilization,
56.4% against 53% +/- 1, stays open in the project's floorplan check.

The top's runs of ``top-closure-7`` passed 27 checks each, with ``frozen``
and ``rebuilt`` not applicable: the electrical check, which failed six SRAM
data inputs in ``top-closure-5``, passes, the worst SRAM input at 0.5799 ns
against 0.5952. DRC had not ended when the session handed in its work: the
kit's main rules and four of its six extra decks had ended without a marker,
and the checks after DRC (``levels``, ``goals``, ``faults`` and ``record``)
were not reached. Setup passes by 0.058 ns at the slow corner and hold by
0.008 ns at the fast corner in the flow's final timing, and flat timing of
both levels passes at both corners. The block draws 240.2 mW in the workload,
383.1 mW under the virus at 0x7FC00000 and 350.3 mW at 0x80000000, and drops
0.38% on VDD and 0.31% on VSS under the virus against the top's 1.2% share
(sign-off's power and ir checks of these runs).

Every run or check that does not pass stands in ``signoff/pending`` with its
figure and cause. If any does, this release is delivered from the best routed
layouts and is not signed off.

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
- The top's sign-off runs have not yet run to their end: the kit's extra DRC
  decks did not end within the session (run ``top-closure-7``).
- The LEF of each level gives no antenna gate area on its input pins.
