# Delphinus-MOD

Delphinus-MOD is the four-lane symbol modulator of a vector signal generator, in
IHP SG13G2 at 133.3 MHz. It plays a looped bit pattern as QAM, APSK or offset
QPSK symbols at any rate up to half the sample rate, and delivers four 12-bit
I/Q samples per clock (533 MS/s) to a DAC interface. The top level holds the
pattern memory, the mapper, the symbol timing, the register port and the MBIST
engine. Four hardened filter lanes (`filter_lane`) each compute one sample per
cycle with a root-raised-cosine polyphase filter.

![Top level of run top-closure-7 after routing, grid hidden, the four lanes as blocks along the north edge](runs/delphinus_mod_routed.png)

The design is **not signed off**. The lane (`filter_lane`) is built at its
outline of RTL freeze, routed to GDS and signed off: its sign-off runs for the
workload, the virus and the virus at rate 0.5 (`virus_half`) end SIGNOFF PASS
in run `closure-7`, and pass the release bars too (`signoff run --release`,
run `release-1`). A clean checkout rebuilt the lane byte for byte as
`closure-7` and signed it off again (`release-1`). The lane's utilization,
56.4% against 53% +/- 1, stays open in the project's floorplan check.
The top (`delphinus_mod`) is built at its frozen outline on that lane. Run
`top-closure-7` built both levels from nothing at commit bd4bc45 and ran the
route stage's new repair to its end for the first time: after the antenna
rounds it judges the pattern SRAMs' inputs again, buffers each net over nine
tenths of the SRAM's 0.5952 ns transition limit at its driver, and routes and
repairs antennas again. The worst SRAM input now ends at 0.5799 ns, and the
top's sign-off runs pass the electrical check that failed six SRAM inputs in
`top-closure-5`. In all three variants, 27 checks passed (LVS, setup, hold,
slew, antennas, IR drop, power, benches and mutants among them). DRC had not
ended when the session had to hand in its work: the kit's main rules and
four of its six extra decks had ended without a marker, and two extra decks
were still running after over an hour. So the top has no
verdict yet, its figures are not in `runs/signoff.csv`, and it is not signed
off.
Every open item is listed in `signoff/pending` with its figure and cause, and
`runs/` holds the record of each run, failed ones too. `make signoff` runs
from a clean checkout as one command, but it has not yet run to its end in
one session. In `top-closure-7` the lane took 70 minutes at 6 threads, the
top 2 hours 50 minutes at 8 (2 hours 7 minutes of them in its route stage),
and the top's sign-off runs over an hour, most of it in the extra DRC decks.
Release 1.0 is not made.

The SRAM share of the top's power is read low by the sign-off command's power
analysis, which weights an SRAM's read state by the separate probabilities of
its enables, so a pattern SRAM read at half the edges is charged half its read
energy. `make sram-share` stands in for that part of the power figure, `make
ir-sum` adds the missing power to the summed drop, and the item is listed as a
fault of the tool in `signoff/pending`.

## Targets and results

Lane figures come from run `closure-7` (commits 8240aab and 02631d6) and its
sign-off runs, which routed the layout of run `closure-6` again from its global
route. Top figures come from run `top-closure-7` (commit bd4bc45), its flow,
the checks of its unfinished sign-off runs and the project's checks, on that
lane; the summed drop is that of `top-closure-4`. Benches and coverage come from the CI run of
the landing commit. Setup is at the slow corner (1.08 V, 125 C) with 5% OCV
and 0.23 ns uncertainty, on sign-off's extraction (1.12 times nominal
capacitance for setup, 0.88 times for hold).

| Target | Required | Measured | Run |
|---|---|---|---|
| Sample rate | 532 MS/s | 533.33 MS/s | top bench, `test=workload` |
| Symbol rate | 266 MBd | 266.67 MBd | top bench, `test=workload` |
| Through-bus latency | exactly 2 cycles | 2 | top bench |
| Lane latency | at most 10 cycles | 9 | lane bench |
| Core clock, setup, lane | 7.5 ns met | +0.134 ns, TNS 0 | `closure-7`, sign-off |
| Core clock, setup, top | 7.5 ns met | +0.058 ns, TNS 0, recovery met | `top-closure-7`, flow and `make flat-timing`; sign-off's slack check passes |
| Hold, fast corner | met | lane +0.001 ns, top +0.008 ns; flat timing of both +0.002 ns | `closure-7` sign-off, `top-closure-7` flow, `make flat-timing`; sign-off's slack check passes |
| Lane cells (estimate 18,000) | `SPAN` nearest the estimate | 18,498 at `SPAN` = 6 | `closure-6` synthesis |
| Top cells (estimate 14,000) | | 14,048 | `top-closure-7` synthesis |
| Lane outline at RTL freeze | 938.88 x 1,372.14 um, within 1% | 938.88 x 1,372.14 um (1,288,275 um2) | `closure-7`, sign-off goal |
| Top outline at RTL freeze | 3,905.28 x 1,954.26 um, within 1% | 3,905.28 x 1,954.26 um (7,631,932 um2) | `top-closure-7` floorplan; sign-off's goals check not reached |
| Lane utilization | 53% +/- 1 | 56.4% (342,883 um2 of cells), the product stage added after the freeze | `closure-7` |
| Channels between lanes | at most 30 um | 29.76 um | `top-closure-7`, `make floorplan-check` |
| Power, workload / virus / virus at 0.5 | | lane 44.8 / 74.8 / 65.7 mW; whole block 240.2 / 383.1 / 350.3 mW | `closure-7`, `top-closure-7`, sign-off's power check (top's `power/instances.tsv` with each lane at its own run's figure) |
| Static IR drop, share at the virus | lane 0.4%, top 1.2% | lane 0.33% VDD, 0.36% VSS; top 0.38% VDD, 0.31% VSS | `closure-7`, `top-closure-7`, sign-off's ir check |
| Static IR drop, sum at 1.25 times the virus | 2% of 1.2 V | 1.25 x (4.72 + 3.93) mV = 0.90% on VDD, 1.25 x (3.91 + 4.31) mV = 0.86% on VSS, with the SRAM reads that the top's report leaves out | `make ir-sum` on `closure-7` and `top-closure-4` |
| Scan shift, MBIST on the final netlists | pass | scan 21 chains, 10,228 flip-flops, longest 582; MBIST March C- over 20 SRAMs in 2,578 cycles | `top-closure-7`, `make scan-sim-delphinus_mod`, `make mbist-sim` |
| DRC, LVS | clean | lane clean; top LVS clean, DRC's main rules and four of six extra decks without a marker, two extra decks unfinished | `closure-7`, `top-closure-7`, sign-off |
| Electrical | no pin over its limit | lane clean; top clean, the worst SRAM input 0.5799 ns against 0.5952 | `closure-7`, `top-closure-7`, sign-off |

Cell counts leave out buffers and tie cells. `runs/index.rst` has the table of
runs and a record of each run that decided something.

## Tools

You need the machine's tools on `PATH`: the `signoff` command, which is the
project's sign-off, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog, KLayout and Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`. The flow runs the kit's platform from `$FLOW_HOME` in place.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of design, bench, coverage and mutants at both levels, the lane's flow through global placement with its checks, the early sign-off runs and the floorplan check |
| `make` | both levels to GDS, lane first, and the hand-off views of each (GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of each mode) in `build/views/` |
| `make signoff` | everything from a clean checkout: both levels to GDS and views, `signoff run` at both levels for the workload, the virus and the virus at rate 0.5 (the lane's while the top is built), then `make checks floorplan-check`; `SIGNOFF_FLAGS=--record` records the figures, and a release then runs `make signoff-runs SIGNOFF_FLAGS=--release` on the same build |
| `make place` | both levels through detailed placement, with timing reports and pictures |
| `make LEVEL-STAGE` | one stage of one level, for example `make filter_lane-globalplace`; the stages are `synth`, `floorplan`, `globalplace`, `place`, `cts`, `grt`, `route`, `final`, `abstract` and `views`, and the pictures `picture`, `routed-picture` and `grid-picture` |
| `make handoff RUN_filter_lane=RUN RUN_delphinus_mod=RUN` | gathers both levels' views into `build/handoff/` with a manifest of sizes, hashes, runs and commit |
| `make checks` | the project's own checks on the final layouts: scan shift, unknown outputs, MBIST on the netlists, flat timing, the summed IR drop and the SRAM share of power |
| `make floorplan-check` | utilization, keep-outs, pin sides, macro orientation, channels, chain lengths and routing layers of both final layouts |
| `python3 tests/generate_cases.py` | the bench cases from the reference model |

A stage is rebuilt only when the content of its inputs changes. Results go to
`build/`, which you can make a link to a scratch disk. `THREADS` sets the
thread count of every tool (4 by default); the runs in `runs/` used 6 to 8, and
routing repeats exactly only at the same count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | benches, generated cases, planted faults and tests of the own checks |
| `model/` | the Python reference model |
| `constraints/` | SDC for each level and mode |
| `flow/` | the Tcl flow library, settings and hooks for each level |
| `scripts/` | the own checks |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, implementation, constraints, integration notes and design review |
| `runs/` | the table of runs, run records and layout pictures |
