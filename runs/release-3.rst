release-3: sign-off of both levels on the layouts of lane-area-6 and top-area-2
================================================================================

This record covers the sign-off of the lane of run ``lane-area-6`` (after its
final stage's hold repair) and of the top of run ``top-area-2``, built on that
lane's views, from which release 1.1 is made. Every stage stamp of both
levels matched the committed flow at commits 4cd0677 and a87a54b, whose
changes after the runs that built the layouts are records, documents and the
project's checks, so nothing was rebuilt. All runs used signoff 1.6d on the
build folder of those runs.

The top's figures
-----------------

The lane's figures were recorded in ``lane-area-6``. The top's were still
those of ``top-closure-7``. Runs of every check but DRC wrote them (commit
6ad5814, about 17 minutes a run at three threads)::

    make signoff-runs SIGNOFF_LEVELS=delphinus_mod THREADS=6 \
      SIGNOFF_FLAGS="--record --only lock,design,bench,...,levels,goals,faults,record"

Each of the three variants ended::

    SIGNOFF PARTIAL delphinus_mod-virus (not signed off): 30 passed; not applicable: frozen, rebuilt, record; not run: drc

.. list-table:: Recorded figures of the top
   :header-rows: 1

   * - Figure
     - ``top-closure-7`` (release 1.0)
     - ``top-area-2``
   * - setup slack, slow corner
     - +0.058 ns
     - +0.294 ns
   * - hold slack, fast corner
     - +0.008 ns
     - +0.056 ns
   * - cell area
     - 385,975 um2
     - 385,164 um2
   * - power, workload / virus / virus at 0.5
     - 240.2 / 383.1 / 350.3 mW
     - 204.8 / 343.0 / 309.2 mW
   * - wire length
     - 4,006,435 um
     - 4,001,890 um
   * - timed endpoints, excepted endpoints
     - 26,280, 4,410
     - 26,285, 4,420

The power falls by the lanes' power: each lane of ``lane-area-6`` draws 36.0 /
64.8 / 55.5 mW against ``closure-7``'s 44.8 / 74.8 / 65.7 mW, and sign-off
counts each lane at its own run's figure. The flow's final report gave the
same setup slack (+0.294 ns); its hold check, with the budgets counted from
the routed mean clock arrival, gave +0.056 ns, equal to sign-off's.

The electrical check passed at every corner and mode. The worst pin is the
same pattern-SRAM input as in ``top-closure-7``, closer to its limit::

    slew/func/slow_1p08V_125C | 0 pins over; worst u_symbol_path.u_reader.u_sram1.u_macro/A_DIN[51] 0.5915 ns (at most 0.5952)
    capacitance/func/slow_1p08V_125C | 0 pins over; worst u_symbol_path.u_reader.u_sram0.u_macro/A_DOUT[0] 25.67 fF (at most 64)

The kit's extra DRC rules
-------------------------

The same layout's DRC ran alone with the kit's extra rules, as a run of
``make signoff`` without ``--release`` does, beside the runs above::

    signoff run signoff/delphinus_mod.toml -D variant=workload -j 4 --only drc \
      --out build/signoff/delphinus_mod-drc

    PASS  drc          3 of 3 items passed, 3447 s

The deck ran 862 rules and found no marker; no shape of the database is
missing from the GDS and no cell differs. The lane's extra rules ran in its
``--record`` runs (record ``lane-area-6``). The kit's density rules were not
run.

``make signoff``, first run
---------------------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` then ran as one command
at commit 4cd0677. Every stage of both levels was up to date, so it went
straight to the lane's release runs, the top's and the project's checks, in
about an hour. Its sign-off lines::

    == filter_lane workload: SIGNOFF PASS filter_lane-workload: 31 passed; not applicable: frozen, rebuilt, levels
    == filter_lane virus: SIGNOFF PASS filter_lane-virus: 31 passed; not applicable: frozen, rebuilt, levels
    == filter_lane virus_half: SIGNOFF PASS filter_lane-virus_half: 31 passed; not applicable: frozen, rebuilt, levels
    == delphinus_mod workload: SIGNOFF PASS delphinus_mod-workload: 32 passed; not applicable: frozen, rebuilt
    == delphinus_mod virus: SIGNOFF PASS delphinus_mod-virus: 32 passed; not applicable: frozen, rebuilt
    == delphinus_mod virus_half: SIGNOFF PASS delphinus_mod-virus_half: 32 passed; not applicable: frozen, rebuilt

The record check compared the figures of each run with ``runs/signoff.csv``
and passed. Scan shift, unknown outputs, MBIST, the summed IR drop and the
floorplan check passed, and ``make sram-share`` failed as the open item of
the tool describes. Flat timing failed at the fast corner::

    flat-timing: fast: setup WNS 2.296 ns, TNS 0.000 ns; hold WNS -0.050 ns, TNS -0.110 ns
    flat-timing: FAIL fast corner: hold slack is negative

The check prints the worst path through each lane port, and all of those had
positive hold (the worst 0.118 ns, ``u_lane2`` sample output to
``dac_data[70]``). A probe of the same session that reported the worst hold
endpoints over the whole design (its script is not committed) read::

    u_thru_bus.west_data[120]$_DFF_P_/D (sg13g2_sdfrbpq_2)    1.7513    1.7013   -0.0499 (VIOLATED)
    u_thru_bus.west_data[108]$_DFF_P_/D (sg13g2_sdfrbpq_2)    1.7518    1.7061   -0.0457 (VIOLATED)
    u_symbol_path.u_timing.trigger_sample$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    1.8030    1.7889   -0.0141 (VIOLATED)

These are the top's own input registers of the through bus and the trigger,
fed from ports, whose hold the top's sign-off reads at +0.056 ns.

Cause
~~~~~

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival`` of the sign-off command's SDC library). At the top's
level the lanes are macros, so the mean runs over the top's registers. Read
on the flat netlist, the same SDC takes the mean over the lanes' registers
too. A second probe in the same setting (its script is not committed either)
measured the clock arrival at every register clock pin of ``clk`` at the fast
corner::

    MEAN all 1.5733434910480733 lane 7832 1.5234727211965298 top 2332 1.7408340011155212
    MEAN lane min 1.1506395051336158 max 1.7515026036395998 top min 1.4064620977065123 max 1.8293381216513591

The lanes' 7,832 register clock pins outnumber the top's 2,332 more than
three to one, and their trees reach them 0.22 ns earlier on average (1.523
against 1.741 ns), so the flat mean lies 0.17 ns before the top's. Each
input's minimum delay of 0 counts from the register nearest that mean, and
hold at the top's input registers read 0.106 ns worse than at the top's
level. (The message of commit a87a54b puts the shift at about 0.1 ns; the
0.17 ns is the mean's shift, the 0.106 ns that of the hold slack.) Flat
timing passed on release 1.0's layouts (hold +0.002 ns, run ``release-2``),
whose lane built its tree from ``sg13g2_buf_16``; its arrivals were not
measured in this way, so how far its mean lay from the top's is not known.

The budgets are the top's: the top's sign-off and the top's Liberty views
count them from the top's registers, and the lanes' registers are no port
registers of the top. So the flat check was measuring the ports against a
reference that the block does not define.

Change (commit a87a54b)
~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` now constrains the flat design by the top's functional
SDC as the top's views resolve it on the top's routed layout
(``build/views/delphinus_mod/delphinus_mod_func.sdc``, whose budgets name
``u_symbol_path.u_timing.win_frac[3]`` for ``clk`` and
``u_reg_port.reg_rdata[30]`` for ``reg_clk`` as reference registers).
``FLAT_TIMING_SDC`` names another file. The check's test gained a case in
which that file is missing, and the check then fails::

    flat timing: flat-timing: FAIL missing SDC: .../no_views/delphinus_mod_func.sdc

.. list-table:: Flat timing on the same sign-off runs
   :header-rows: 1

   * - Corner
     - Source SDC, read flat
     - The top's resolved SDC
   * - slow: setup WNS, hold WNS
     - +0.181 ns, +0.088 ns
     - +0.181 ns, +0.088 ns
   * - fast: setup WNS, hold WNS
     - +2.296 ns, -0.050 ns (TNS -0.110 ns)
     - +2.111 ns, +0.056 ns

The slow corner's worst setup path lies inside a lane, which the port
reference does not touch. At the fast corner the ports' setup slack falls by
the same shift by which their hold rises.

``make signoff``, second run
----------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran again as one command
at commit a87a54b, on the same build, and took 52 minutes: about 13 for the
lane's runs, 26 for the top's and 13 for the checks. Its sign-off lines::

    == filter_lane workload: SIGNOFF PASS filter_lane-workload: 31 passed; not applicable: frozen, rebuilt, levels
    == filter_lane virus: SIGNOFF PASS filter_lane-virus: 31 passed; not applicable: frozen, rebuilt, levels
    == filter_lane virus_half: SIGNOFF PASS filter_lane-virus_half: 31 passed; not applicable: frozen, rebuilt, levels
    == delphinus_mod workload: SIGNOFF PASS delphinus_mod-workload: 32 passed; not applicable: frozen, rebuilt
    == delphinus_mod virus: SIGNOFF PASS delphinus_mod-virus: 32 passed; not applicable: frozen, rebuilt
    == delphinus_mod virus_half: SIGNOFF PASS delphinus_mod-virus_half: 32 passed; not applicable: frozen, rebuilt

Every figure equals that of the first run, and the record check passed again.
The command ended with an error only because ``make sram-share`` failed, as
its open item of the tool says::

    make[1]: *** [flow/checks.mk:102: sram-share] Error 1
    make[1]: Target 'checks' not remade because of errors.
    make: *** [Makefile:273: signoff] Error 1

A release of over 10,000 cells leaves out the kit's extra DRC rules, so these
runs checked the main rules (590 rules, no marker at either level); the
extra rules ran on the same GDS as described above.

The project's checks
--------------------

.. list-table:: Checks of the second ``make signoff``
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim-filter_lane``
     - PASS, 4 chains, 1,954 flip-flops, 489, 487, 490 and 488 long
   * - ``make scan-sim-delphinus_mod``
     - PASS, 21 chains, 10,228 flip-flops, longest 582
   * - ``make xcheck``
     - PASS
   * - ``make mbist-sim``
     - PASS, March C- over 20 SRAMs in 2,578 cycles
   * - ``make flat-timing``
     - PASS; slow: setup +0.181 ns, hold +0.088 ns; fast: setup +2.111 ns,
       hold +0.056 ns; 478 drivers without parasitics, all the clock trees'
       dummy loads on no net
   * - ``make sram-share``
     - FAIL, the open item of the tool: the pattern SRAMs at 25.02 to
       25.04 pJ a read, 6.559 mW missing in the workload, 3.292 mW in the
       virus and 3.281 mW in ``virus_half``; the lane's SRAMs pass
   * - ``make ir-sum``
     - PASS, 0.815% on VDD and 0.731% on VSS at 1.25 times the virus
   * - ``make floorplan-check``
     - PASS at both levels: the lane at 53.99% (311,935 um2 of cells and
       372,722 um2 of SRAMs over 1,268,077 um2), channels of 29.76 um, 232
       diodes and nothing else under each lane's pins

The lane's chains differ from release 1.0's (489, 488, 489 and 488), since
the chains are stitched by location on the new placement.

The summed IR drop::

    ir-sum: VDD: 1.25 x (4.39 + 3.43) mV = 9.78 mV, 0.815% of 1.2 V against 24.0 mV: pass
    ir-sum: VSS: 1.25 x (3.31 + 3.71) mV = 8.78 mV, 0.731% of 1.2 V against 24.0 mV: pass

The top's drops are taken 1.0096 times for the 3.292 mW of pattern-SRAM reads
that its virus run's power report leaves out.

The sign-off command's SRAM share, tried again
----------------------------------------------

The release runs of the top are the open item ``sram-share`` (a fault of the
tool) tried again with signoff 1.6d on a new layout::

    sram-share: reads missing from the report: 6.559 mW, at most 6.631 mW with the other states' bound, of 204.785 mW
    sram-share: FAIL u_symbol_path.u_reader.u_sram0.u_macro draws 25.04 pJ a read, outside 49.14 to 49.93 pJ; ...

The four pattern SRAMs read 25.02 to 25.04 pJ a read in the workload, against
the Liberty's 49.63, as in ``release-2``, so the item stays open. In
``virus_half`` the own check also fails ``u_sram1``, read at every edge, at
49.64 pJ against its upper bound of 49.64 pJ, the weakness of the check that
the open item already lists. The lane's SRAMs pass (49.48 pJ a read).

Static drop and tap currents
----------------------------

.. list-table:: Static drop under the virus, fed at the top's taps and at the lanes' feed points
   :header-rows: 1

   * - Level
     - Variant
     - Power
     - VDD
     - VSS
   * - top
     - ``workload``
     - 204.8 mW
     - 0.20% (2.45 mV)
     - 0.17% (2.00 mV)
   * - top
     - ``virus``
     - 343.0 mW
     - 0.36% (4.35 mV)
     - 0.27% (3.28 mV)
   * - top
     - ``virus_half``
     - 309.2 mW
     - 0.34% (4.07 mV)
     - 0.27% (3.27 mV)
   * - lane
     - ``workload``
     - 36.0 mW
     - 0.16% (1.97 mV)
     - 0.18% (2.19 mV)
   * - lane
     - ``virus``
     - 64.8 mW
     - 0.29% (3.43 mV)
     - 0.31% (3.71 mV)
   * - lane
     - ``virus_half``
     - 55.5 mW
     - 0.25% (3.04 mV)
     - 0.28% (3.30 mV)

The top's worst VDD point is ``place13155`` at (1,446.22, 532.49) um in the
strip, and its worst VSS point under the virus is ``u_lane3``'s supply pin.
The voltage maps of the top's virus run are ``delphinus_mod_ir_vdd.png`` and
``delphinus_mod_ir_vss.png`` (``scripts/voltage_map.py`` on the ``--record``
run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``); the lanes show as
single nodes there. ``make tap-currents`` on the same runs gave 170.7 mA a
rail in the workload and 285.9 mA under the virus, the largest tap VSS at
1,171.585 um on the north edge with 72.2 mA, 90.3 mA at 1.25 times the virus.
Integration, section Supply, lists every tap.

What was not run
----------------

- The kit's metal density rules, at either level; the block holds no fill.
- A DRC run of the lane with the kit's extra rules on this layout after the
  runs of ``lane-area-6``: the layout is the same, and its release runs here
  checked the main rules again.
- The strict antenna deck of the sign-off command's notes on the top's GDS.
