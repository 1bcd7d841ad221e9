# Delphinus-MOD

Delphinus-MOD is the four-lane symbol modulator of a vector signal generator, in
IHP SG13G2 at 133.3 MHz. It plays a looped bit pattern as QAM, APSK or offset
QPSK symbols at any rate up to half the sample rate, and delivers four 12-bit
I/Q samples per clock (533 MS/s) to a DAC interface. The top level holds the
pattern memory, the mapper, the symbol timing, the register port and the MBIST
engine. Four hardened filter lanes (`filter_lane`) each compute one sample per
cycle with a root-raised-cosine polyphase filter.

![Top level of run top-area-2 after routing, grid hidden, the four lanes as blocks along the north edge](runs/delphinus_mod_routed.png)

Release 1.0 (tag `v1.0`) is the delivered block. Both of its levels pass
sign-off, but it is **not signed off in full**, because one of the project's
own targets is missed: its lane's utilization is 56.4% against the
specification's 53% +/- 1 (`make floorplan-check`). In run `release-2`,
`make signoff` ran as one command on the layouts of run `top-closure-7`, and
every sign-off run of both levels, for the workload, the virus and the virus
at rate 0.5 (`virus_half`), ended SIGNOFF PASS, the top's with the kit's
extra DRC rules; the release runs (`signoff run --release`) passed at both
levels on the same layouts.

**The flow on main has moved on from release 1.0, and its top is not yet
signed off.** The lane's flow now shares tie cells between neighbouring pins
(at most four SRAM pins to a tie cell), builds the lane's clock tree from
`sg13g2_buf_4` in place of `sg13g2_buf_16`, places at a density of 0.56, and
its final stage repairs hold at the port budgets that sign-off reads (records
`lane-area` and `lane-area-6`). Run `lane-area-6` built the lane with it at
**53.99%**, inside the band, and its sign-off runs with `--record` ended
SIGNOFF PASS for the workload, the virus and `virus_half`, with setup
+0.181 ns and hold +0.058 ns, and so did the release runs that followed
them. The top on that lane (run `top-area-2`) reached GDS and its views with
setup +0.266 ns and hold +0.056 ns at the fast corner in the flow, with the
port budgets counted from the routed mean clock arrival, and `make
floorplan-check` passes at both levels. The top's sign-off runs on the new
lane have not run yet, so the block on main is not signed off, and release
1.0 stays the delivered block until both levels pass `make signoff` and a
release 1.1 is made.

Of the project's own checks on release 1.0's layouts, scan shift, unknown
outputs after reset, MBIST on the netlists, flat timing and the summed IR
drop pass; `make sram-share` fails on a fault of the sign-off command,
described below, and `make floorplan-check` failed on the old lane's
utilization. Every open item is listed in `signoff/pending` with its figure
and cause, and `runs/` holds the record of each run, failed ones too. From a
clean checkout, `make signoff` took about 6 hours at 6 to 8 threads for
release 1.0: 70 minutes for the lane, 2 hours 50 minutes for the top and
2 hours 13 minutes for the sign-off runs and checks. With the lane's new flow,
the lane took 83 minutes at 6 threads and its final stage's hold repair about
14 minutes more (run `lane-area-6`), and the top 2 hours 33 minutes at 12 threads from synthesis to its
views, beside the lane's sign-off runs (run `top-area-2`).

The SRAM share of the top's power is read low by the sign-off command's power
analysis, which weights an SRAM's read state by the separate probabilities of
its enables, so a pattern SRAM read at half the edges is charged half its read
energy. `make sram-share` stands in for that part of the power figure, `make
ir-sum` adds the missing power to the summed drop, and the item is listed as a
fault of the tool in `signoff/pending`.

## Targets and results

The first table gives release 1.0's figures. Lane figures come from run `closure-7` (commits 8240aab and 02631d6), which
routed the layout of run `closure-6` again from its global route. Top figures
come from run `top-closure-7` (commit bd4bc45), built on that lane. The
sign-off figures and the project's checks of both come from run `release-2`
(commit 93d84e1), `make signoff` on those layouts. Benches and coverage come
from the CI run of the landing commit. Setup is at the slow corner (1.08 V, 125 C) with 5% OCV
and 0.23 ns uncertainty, on sign-off's extraction (1.12 times nominal
capacitance for setup, 0.88 times for hold).

| Target | Required | Measured | Run |
|---|---|---|---|
| Sample rate | 532 MS/s | 533.33 MS/s | top bench, `test=workload` |
| Symbol rate | 266 MBd | 266.67 MBd | top bench, `test=workload` |
| Through-bus latency | exactly 2 cycles | 2 | top bench |
| Lane latency | at most 10 cycles | 9 | lane bench |
| Core clock, setup, lane | 7.5 ns met | +0.134 ns, TNS 0 | `closure-7`, sign-off |
| Core clock, setup, top | 7.5 ns met | +0.058 ns, TNS 0, recovery met | `release-2`, sign-off and `make flat-timing` |
| Hold, fast corner | met | lane +0.001 ns, top +0.008 ns; flat timing of both +0.002 ns | `closure-7` and `release-2` sign-off, `make flat-timing` |
| Lane cells (estimate 18,000) | `SPAN` nearest the estimate | 18,498 at `SPAN` = 6 | `closure-6` synthesis |
| Top cells (estimate 14,000) | | 14,048 | `top-closure-7` synthesis |
| Lane outline at RTL freeze | 938.88 x 1,372.14 um, within 1% | 938.88 x 1,372.14 um (1,288,275 um2) | `closure-7`, sign-off goal |
| Top outline at RTL freeze | 3,905.28 x 1,954.26 um, within 1% | 3,905.28 x 1,954.26 um (7,631,932 um2) | `release-2`, sign-off goal |
| Lane utilization | 53% +/- 1 | 56.4% (342,883 um2 of cells), the product stage added after the freeze; 53.99% with the flow on main (`lane-area-6`), not released | `closure-7`, `make floorplan-check` |
| Channels between lanes | at most 30 um | 29.76 um | `release-2`, `make floorplan-check` |
| Power, workload / virus / virus at 0.5 | | lane 44.8 / 74.8 / 65.7 mW; whole block 240.2 / 383.1 / 350.3 mW | `closure-7`, `release-2`, sign-off's power check, each lane at its own run's figure |
| Static IR drop, share at the virus | lane 0.4%, top 1.2% | lane 0.33% VDD, 0.36% VSS; top 0.38% VDD, 0.31% VSS | `closure-7`, `release-2`, sign-off's ir check |
| Static IR drop, sum at 1.25 times the virus | 2% of 1.2 V | 1.25 x (4.59 + 3.93) mV = 0.887% on VDD, 1.25 x (3.75 + 4.31) mV = 0.840% on VSS, with the SRAM reads that the top's report leaves out | `release-2`, `make ir-sum` |
| Scan shift, MBIST on the final netlists | pass | scan 21 chains, 10,228 flip-flops, longest 582; MBIST March C- over 20 SRAMs in 2,578 cycles | `release-2`, `make scan-sim-delphinus_mod`, `make mbist-sim` |
| DRC, LVS | clean | both levels clean under the kit's main and extra rules; its density rules were not run | `closure-7`, `release-2`, sign-off |
| Electrical | no pin over its limit | lane clean; top clean, the worst SRAM input 0.5799 ns against 0.5952 | `closure-7`, `release-2`, sign-off; SRAM input from a probe of `top-closure-7` |

The lane that the flow on main builds, run `lane-area-6` (flow of commit
46fc461, final stage of commit 1c03bd5), against release 1.0's lane
(`closure-7`). Sign-off figures are from its `--record` runs.

| Target | Required | `closure-7` (release 1.0) | `lane-area-6` (main) |
|---|---|---|---|
| Lane utilization | 53% +/- 1 | 56.4%, 342,883 um2 of cells | 53.99%, 311,935 um2 of cells (`make floorplan-check` of the lane: PASS) |
| Setup, slow corner | 7.5 ns met | +0.134 ns | +0.181 ns |
| Hold, fast corner | met | +0.001 ns | +0.058 ns |
| Power, workload / virus / virus at 0.5 | | 44.8 / 74.8 / 65.7 mW | 36.0 / 64.8 / 55.5 mW |
| Sign-off | SIGNOFF PASS | PASS in all three variants | PASS in all three variants, `--record` and then `--release` |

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
thread count of every tool (4 by default); the runs in `runs/` used 6 to 12, and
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
