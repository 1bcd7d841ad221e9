release-2: sign-off of both levels on the layouts of top-closure-7
===================================================================

This record covers the sign-off runs of both levels on the layouts that run
``top-closure-7`` built from nothing at commit bd4bc45. Every stage stamp of
both levels matched the committed flow at commit 6554f85, whose changes after
bd4bc45 are records and documents only, so nothing was rebuilt. The runs used
commit 93d84e1, which adds ``patience = 3`` to the top's sign-off
configuration and the top's recorded figures.

The top's figures
-----------------

The sign-off runs of ``top-closure-7`` passed every check they reached but had
not ended DRC when that session closed, so the record in ``runs/signoff.csv``
still held the top's figures of ``top-closure-4``. Runs of every check but DRC
wrote them::

    make signoff-runs SIGNOFF_LEVELS=delphinus_mod THREADS=6 \
      SIGNOFF_FLAGS="--record --only lock,design,size,...,record,rebuilt,frozen"

Each of the three variants ended::

    SIGNOFF PARTIAL delphinus_mod-virus (not signed off): 30 passed; not applicable: frozen, rebuilt, record; not run: drc

.. list-table:: Recorded figures of the top
   :header-rows: 1

   * - Figure
     - ``top-closure-4``
     - ``top-closure-7``
   * - setup slack, slow corner
     - +0.114 ns
     - +0.058 ns
   * - hold slack, fast corner
     - +0.023 ns
     - +0.008 ns
   * - cell area
     - 384,524 um2
     - 385,975 um2
   * - power, workload / virus / virus at 0.5
     - 240.1 / 383.1 / 350.2 mW
     - 240.2 / 383.1 / 350.3 mW
   * - wire length
     - 4,004,800 um
     - 4,006,435 um

The kit's extra DRC rules
-------------------------

The same layout's DRC ran alone, with the kit's extra rules, as the top's
full runs do::

    signoff run signoff/delphinus_mod.toml -D variant=workload -j 4 --only drc \
      --out build/signoff/delphinus_mod-drc

    PASS  drc          3 of 3 items passed, 4664 s
    SIGNOFF PARTIAL delphinus_mod-workload (not signed off): 1 passed; not run: ...

The deck ran 862 rules and found no marker. Sign-off splits the extra rules
into six runs of one thread each and runs four at a time on a die of over
1 mm2. The front-end group (run ``extra0``) took 67 minutes and the latch-up
rules ``LU.c`` and ``LU.c1`` (``extra4``) 63 minutes, both started first. In
``top-closure-7`` those two had run 67 minutes, with three runs of each variant
sharing the machine, when the session closed, so they were close to their end
and not stuck. Sign-off's time-out for one deck run on a large die is three
hours, and the configuration now triples it (``patience = 3``), since
``top-closure-5`` saw these runs go past two and a half hours on a loaded
machine.

Release runs of the top
-----------------------

With the figures recorded, ``make signoff-runs SIGNOFF_LEVELS=delphinus_mod
SIGNOFF_FLAGS=--release THREADS=6`` gave::

    SIGNOFF PASS delphinus_mod-workload: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS delphinus_mod-virus: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS delphinus_mod-virus_half: 32 passed; not applicable: frozen, rebuilt

A release of over 10,000 cells leaves out the kit's extra DRC rules, so these
runs checked the main rules (590 rules, no marker), and the run above checked
the extra rules. The record check compared 20 figures with the record and
passed. Each run took about 37 minutes.

.. list-table:: Static drop of the top, fed at its ten taps
   :header-rows: 1

   * - Variant
     - Power
     - VDD
     - VSS
   * - ``workload``
     - 240.2 mW
     - 0.22% (2.66 mV)
     - 0.19% (2.29 mV)
   * - ``virus``, at 0x7FC00000
     - 383.1 mW
     - 0.38% (4.55 mV)
     - 0.31% (3.72 mV)
   * - ``virus_half``, at 0x80000000
     - 350.3 mW
     - 0.36% (4.27 mV)
     - 0.29% (3.50 mV)

``make signoff`` as one command
-------------------------------

``make signoff THREADS=8`` then ran as one command on the same build. Every
stage of both levels was up to date, so it went straight to the sign-off runs
of the lane, then those of the top, then the project's checks. It took 2 hours
13 minutes: 40 minutes for the lane's runs, 80 for the top's and 30 for the
checks. Its sign-off lines::

    == filter_lane workload: SIGNOFF PASS filter_lane-workload: 31 passed; not applicable: frozen, rebuilt, levels
    == filter_lane virus: SIGNOFF PASS filter_lane-virus: 31 passed; not applicable: frozen, rebuilt, levels
    == filter_lane virus_half: SIGNOFF PASS filter_lane-virus_half: 31 passed; not applicable: frozen, rebuilt, levels
    == delphinus_mod workload: SIGNOFF PASS delphinus_mod-workload: 32 passed; not applicable: frozen, rebuilt
    == delphinus_mod virus: SIGNOFF PASS delphinus_mod-virus: 32 passed; not applicable: frozen, rebuilt
    == delphinus_mod virus_half: SIGNOFF PASS delphinus_mod-virus_half: 32 passed; not applicable: frozen, rebuilt

These are the first full runs of the top that end. Their DRC, with the kit's
extra rules, took 4,444 to 4,773 seconds and found no marker. The figures
equal the recorded ones, and the record check passed.

The project's checks in the same command:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim-filter_lane``
     - PASS, 4 chains, 1,954 flip-flops, longest 489
   * - ``make scan-sim-delphinus_mod``
     - PASS, 21 chains, 10,228 flip-flops, longest 582
   * - ``make xcheck``
     - PASS
   * - ``make mbist-sim``
     - PASS, March C- over 20 SRAMs in 2,578 cycles
   * - ``make flat-timing``
     - PASS, slow: setup +0.058 ns, hold +0.040 ns; fast: hold +0.002 ns
   * - ``make sram-share``
     - FAIL, the fault of the tool kept open in ``signoff/pending``
   * - ``make ir-sum``
     - PASS, 0.887% on VDD and 0.840% on VSS against 2%
   * - ``make floorplan-check``
     - FAIL at the lane, utilization 56.4% against 53% +/- 1; the top passes
       its 7 rules

So the command exits with an error, on the two open items of
``signoff/pending``. Flat timing again reads 477 drivers without parasitics,
every one on no net (the clock tree's dummy loads).

Project checks
--------------

``make sram-share`` was run again on the top's release runs, as the open item
of the tool asks. Sign-off's power analysis still charges each pattern SRAM
that is read at half the edges about 25.0 pJ a read against the Liberty's
49.63, and the check fails as before::

    sram-share: reads missing from the report: 6.559 mW, at most 6.631 mW with the other states' bound, of 240.156 mW
    sram-share: reads missing from the report: 3.292 mW, at most 3.305 mW with the other states' bound, of 383.145 mW
    sram-share: reads missing from the report: 3.281 mW, at most 3.294 mW with the other states' bound, of 350.295 mW

In ``virus_half`` the check also fails ``u_sram1``, read at every edge, at
49.64 pJ a read against its upper bound of 49.64, the weakness of the check's
bound that the open item lists. The lane's SRAMs pass at 49.48 to 50.03 pJ a
read.

``make ir-sum`` takes the top's drops 1.0086 times for the missing 3.292 mW::

    ir-sum: VDD: 1.25 x (4.59 + 3.93) mV = 10.65 mV, 0.887% of 1.2 V against 24.0 mV: pass
    ir-sum: VSS: 1.25 x (3.75 + 4.31) mV = 10.08 mV, 0.840% of 1.2 V against 24.0 mV: pass

``make tap-currents`` on the same runs gives 200.1 mA a rail in the workload
and 319.3 mA under the virus, 399.1 mA at 1.25 times the virus. The largest
tap is VSS at 1,171.585 um on the north edge, 101.9 mA at 1.25 times the
virus.

Release runs after ``make signoff``
-----------------------------------

On the same build, after ``make signoff``, ``make signoff-runs
SIGNOFF_FLAGS=--release THREADS=8`` ran at the lane and then at the top::

    == filter_lane workload: SIGNOFF PASS filter_lane-workload: 31 passed; not applicable: frozen, rebuilt, levels
    == filter_lane virus: SIGNOFF PASS filter_lane-virus: 31 passed; not applicable: frozen, rebuilt, levels
    == filter_lane virus_half: SIGNOFF PASS filter_lane-virus_half: 31 passed; not applicable: frozen, rebuilt, levels
    == delphinus_mod workload: SIGNOFF PASS delphinus_mod-workload: 32 passed; not applicable: frozen, rebuilt
    == delphinus_mod virus: SIGNOFF PASS delphinus_mod-virus: 32 passed; not applicable: frozen, rebuilt
    == delphinus_mod virus_half: SIGNOFF PASS delphinus_mod-virus_half: 32 passed; not applicable: frozen, rebuilt

Hand-off
--------

``make handoff RUN_filter_lane=closure-7 RUN_delphinus_mod=top-closure-7``
on a clean checkout of commit f33b5df gathered 20 files of the two levels
into ``build/handoff/``. Its manifest records that commit, a clean working
tree, and that every stage's inputs hash as the checkout's. The SHA-256 of
``manifest.json`` is in the release notes. The commit tagged ``v1.0`` adds
only the release notes' commit and hash.

Not run
-------

Neither level was built again in this session. Both layouts are those that
``top-closure-7`` built from nothing at the same flow, and a clean checkout
was not built a second time. The kit's metal density rules were not run at
either level (sign-off runs them only when asked, after fill, and the block
holds no fill).
