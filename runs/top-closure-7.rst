top-closure-7: both levels from a clean build, the SRAM inputs judged after the antenna rounds
==============================================================================================

Both levels were built from nothing at commit bd4bc45 on a new machine, with
``build/`` an empty folder: the lane at 6 threads, the top at 8. The route
stage's repair of ``flow/delphinus_mod/detail_route.tcl``, which run
``top-closure-6`` left unfinished, ran to its end for the first time.

Lane
----

``make filter_lane-final filter_lane-routed-picture filter_lane-views
THREADS=6`` took 70 minutes. The layout is that of ``closure-7``: its final
report reads the same figures (setup +0.134 ns at the slow corner), as
``release-1`` found for a clean build at 4 threads. Its three release runs
(``make signoff-runs SIGNOFF_LEVELS=filter_lane SIGNOFF_FLAGS=--release``)
each end::

    SIGNOFF PASS filter_lane-workload: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS filter_lane-virus: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS filter_lane-virus_half: 31 passed; not applicable: frozen, rebuilt, levels

``make scan-sim-filter_lane``: PASS, 4 chains, 1,954 flip-flops, longest 489.

Top build
---------

Synthesis, floorplan, placement, clock tree and global routing repeated the
figures of ``top-closure-5`` at global route (setup -0.250 ns, TNS -2.508 ns,
hold +0.126 ns slow, +0.076 ns fast). Detailed routing at 8 threads then
differs from ``top-closure-5``, whose placement ran at 4 threads:

.. list-table::
   :header-rows: 1

   * - Step of the route stage
     - ``top-closure-5``
     - ``top-closure-7``
   * - router's own antenna step
     - 57, then 2 diodes
     - 62, then 8 diodes
   * - as routed: setup, hold slow, hold fast (ns)
     - -0.014, +0.029, +0.005
     - -0.000, +0.026, +0.002
   * - shared repair: nets over a limit, nets routed again
     - 21, 60
     - 22, 61
   * - shared antenna rounds
     - 3
     - 3 (6, 2, then 0 diodes)
   * - SRAM inputs judged after the antenna rounds
     - not run
     - 10 nets over nine tenths of 0.5952 ns, each buffered at its driver
       with an ``sg13g2_buf_8``
   * - antenna rounds after that repair
     - not run
     - 25, then 7 diodes, then none; ``check_antennas`` clean
   * - final: setup, hold slow, hold fast (ns)
     - +0.079, +0.032, +0.006
     - +0.058, +0.040, +0.008

The route stage took 2 hours 7 minutes at 8 threads (``top-closure-5``:
about 75 minutes); the repair after the antenna rounds, with its reroute and
antenna rounds, took about 40 of them. The worst setup path is the same
(``u_reg_bank.cfg_bits[1]`` to ``u_symbol_path.u_fifo.entry[87]``, 43
levels). Total wire length 4,006,435 um.

A probe on the final database, with the flow's extraction at 1.12 times its
capacitance (the script of this record's probe is not committed), read every
one of the pattern SRAMs' 1,120 signal inputs::

    SRAM inputs: 1120; worst five:
      0.5799 u_symbol_path.u_reader.u_sram1.u_macro/A_DIN[51]
      0.5512 u_symbol_path.u_reader.u_sram1.u_macro/A_BIST_ADDR[7]
      0.5470 u_symbol_path.u_reader.u_sram1.u_macro/A_DIN[49]
      0.5367 u_symbol_path.u_reader.u_sram1.u_macro/A_BIST_REN
      0.5208 u_symbol_path.u_reader.u_sram1.u_macro/A_DIN[48]
    SRAM inputs over 0.5952 ns at the slowest scene: 0

So the repair took every SRAM input under the limit, but its own antenna
rounds took one net back over nine tenths of it: ``A_DIN[51]`` of
``u_sram1`` ends 15 ps under the limit. The flow's own transition target of
1.2 ns, which lies under the kit's 2.5074 ns, is broken at 132 pins, the worst
1.66 ns; sign-off judges the kit's limit.

On this result the ``delphinus_mod:electrical`` row was taken out of
``signoff/pending`` before the sign-off runs.

Sign-off
--------

``make signoff-runs SIGNOFF_LEVELS=delphinus_mod SIGNOFF_FLAGS=--record
THREADS=10`` started the three variants at ``-j 5`` at 15:34 UTC, on the
lane's release runs above. By 16:35 each had passed 27 checks, with
``frozen`` and ``rebuilt`` not applicable::

    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed

and ``lock``, ``design``, ``size``, ``structure``, ``equiv``, ``bench``,
``coverage``, ``mutants``, ``gatesim``, ``rtl``, ``crossings``,
``placement``, ``macros``, ``grid``, ``routing``, ``antenna``, ``power``,
``corners``, ``parasitics``, ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` in every variant. The electrical check, which failed six SRAM
inputs in ``top-closure-5``, passes in every mode and corner.

DRC had not ended when the session had to hand in its work. In each variant
the kit's main rules (the ``front``, ``back`` and ``wells`` decks) and the
extra decks 1, 2, 3 and 5 had ended without a marker; the extra decks 0 and
4 had run for 67 minutes, single-threaded, and had not ended. The checks ``levels``, ``goals``, ``faults`` and ``record``
come after DRC and were not reached. So these runs gave no verdict, wrote no
``report.json``, and did not update ``runs/signoff.csv``; the top's rows there
are still those of ``top-closure-4``. ``make ir-sum`` and ``make
sram-share`` read the reports and were not run.

What the runs' own outputs show (``ir/VDD.log``, ``ir/VSS.log`` and
``power/instances.tsv`` of each run's folder):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-closure-5``
     - ``top-closure-7``
   * - static drop, virus, VDD / VSS
     - 4.53 / 3.72 mV (0.38% / 0.31%)
     - 4.55 / 3.72 mV (0.38% / 0.31%)
   * - static drop, virus_half, VDD / VSS
     - 4.25 / 3.50 mV
     - 4.27 / 3.50 mV (0.36% / 0.29%)
   * - static drop, workload, VDD / VSS
     - 2.65 / 2.29 mV
     - 2.66 / 2.29 mV (0.22% / 0.19%)
   * - power of the top's own cells and SRAMs, workload / virus / virus_half
     - 60.92 / 84.12 / 87.53 mW
     - 60.92 / 84.10 / 87.51 mW
   * - power of the block with each lane at ``closure-7``'s figure
     - 240.2 / 383.2 / 350.3 mW
     - 240.2 / 383.1 / 350.3 mW

Project checks
--------------

``make -k scan-sim-delphinus_mod xcheck mbist-sim flat-timing
floorplan-check`` on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim-delphinus_mod``
     - PASS: 21 chains, 10,228 flip-flops, longest 582
   * - ``make xcheck``
     - PASS
   * - ``make mbist-sim``
     - PASS: March C- over 20 SRAMs in 2,578 cycles
   * - ``make flat-timing``
     - PASS: slow setup +0.058 ns, hold +0.040 ns; fast hold +0.002 ns
   * - ``make floorplan-check``
     - top PASS, 7 of 7 rules; lane FAIL on utilization alone, 56.4%
       (342,883 um2 of cells and 372,722 um2 of SRAMs over a core of
       1,268,077 um2)

Next
----

The kit's extra DRC decks 0 and 4 outlast the time that is left once both
levels are built in a session (in ``top-route-1``, on the first grid, the
whole DRC took 64 minutes). The next pass rebuilds both levels at the same
thread counts, which repeats this layout, records the top's figures in runs
that leave DRC out (``--record --only`` every other check), and then runs the
release bars, whose DRC reads the main rules and leaves out the extra ones
for a block of over 10,000 cells.
