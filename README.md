# Delphinus-MOD

Delphinus-MOD is the four-lane symbol modulator of a vector signal generator, in
IHP SG13G2 at 133.3 MHz. It plays a looped bit pattern as QAM, APSK or offset
QPSK symbols at any rate up to half the sample rate, and delivers four 12-bit
I/Q samples per clock (533 MS/s) to a DAC interface. The top level holds the
pattern memory, the mapper, the symbol timing, the register port and the MBIST
engine. Four hardened filter lanes (`filter_lane`) each compute one sample per
cycle with a root-raised-cosine polyphase filter.

![Top level of the first pass after routing, the four lanes as blocks along the north edge](runs/delphinus_mod_routed.png)

The design is **not signed off**. The lane (`filter_lane`) is built at its
outline of RTL freeze, routed to GDS and signed off for the workload and the
virus, whose whole sign-off runs end SIGNOFF PASS in run `closure-7` (flow
commit 8240aab, record 02631d6). The route stage now repairs setup on the
routed wires, and this took the lane's setup slack from -0.932 ns in run
`closure-6` to +0.134 ns. The lane's run of the virus at rate 0.5
(`virus_half`) ends SIGNOFF PASS as well. The lane's utilization, 56.4% against 53% +/- 1, stays open in
the project's floorplan check.
The top (`delphinus_mod`) is rebuilt at its frozen outline with a new grid
(tap pins on the 5 nm grid, the supply delivered straight to the lanes' north
and south ends), each pattern SRAM output captured beside its pin and a
repeater under each lane input. Its run `top-closure-2` was still in global
routing at this landing, so the top is not signed off, and its measured
figures below still come from the first pass (`top-route-1`, on the earlier
outline and grid) where the table says so.
Every open item is listed in `signoff/pending` with its figure, and `runs/`
holds the record of each run, failed ones too.

The SRAM share of the top's power is read low by the sign-off command's power
analysis, which weights an SRAM's read state by the separate probabilities of
its enables, so a pattern SRAM read at half the edges is charged half its read
energy. `make sram-share` stands in for that part of the power figure, `make
ir-sum` adds the missing power to the summed drop, and the item is listed as a
fault of the tool in `signoff/pending`.

## Targets and results

Lane figures come from run `closure-7` (commits 8240aab and 02631d6) and its
sign-off runs, which routed the layout of run `closure-6` again from its global
route, top figures from run `top-closure-2` as far as it ran and otherwise from the first pass (commit eb2274a), benches
and coverage from the CI run of the landing commit. Setup is at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.23 ns uncertainty, on sign-off's
extraction (1.12 times nominal capacitance for setup, 0.88 times for hold).

| Target | Required | Measured | Run |
|---|---|---|---|
| Sample rate | 532 MS/s | 533.33 MS/s | top bench, `test=workload` |
| Symbol rate | 266 MBd | 266.67 MBd | top bench, `test=workload` |
| Through-bus latency | exactly 2 cycles | 2 | top bench |
| Lane latency | at most 10 cycles | 9 | lane bench |
| Core clock, setup, lane | 7.5 ns met | +0.134 ns, TNS 0 | `closure-7`, sign-off |
| Core clock, setup, top | 7.5 ns met | first pass -0.949 ns (`top-route-1`); this pass +0.181 ns at the clock tree, routing not finished | `top-route-1`, `top-closure-2` |
| Hold, fast corner | met | lane +0.001 ns; top first pass -0.003 ns, this pass +0.086 ns at the clock tree | `closure-7`, `top-closure-2` |
| Lane cells (estimate 18,000) | `SPAN` nearest the estimate | 18,498 at `SPAN` = 6 | `closure-6` synthesis |
| Top cells (estimate 14,000) | | 14,048 | `top-closure-2` synthesis |
| Lane outline at RTL freeze | 938.88 x 1,372.14 um, within 1% | 938.88 x 1,372.14 um (1,288,275 um2) | `closure-7`, sign-off goal |
| Top outline at RTL freeze | 3,905.28 x 1,954.26 um, within 1% | 3,905.28 x 1,954.26 um, floorplan | `top-closure-2` |
| Lane utilization | 53% +/- 1 | 56.4% (342,883 um2 of cells), the product stage added after the freeze | `closure-7` |
| Channels between lanes | at most 30 um | 29.76 um | `top-closure-2` |
| Power, workload / virus / virus at 0.5 | | lane 44.8 / 74.8 mW (`closure-7`), 65.7 mW at 0.5 (`closure-6`); top 206.9 / 327.9 mW in the first pass | sign-off |
| Static IR drop, share at the virus | lane 0.4%, top 1.2% | lane 0.33% VDD, 0.36% VSS (`closure-7`); top 3.78% VDD, 2.75% VSS with the first grid (`top-route-1`); the new grid was estimated at 0.42% and 0.76% (specification, Power grid), not yet measured | sign-off |
| Static IR drop, sum at 1.25 times the virus | 2% of 1.2 V | first pass 4.90% VDD, 3.57% VSS; not run on this pass | `make ir-sum` |
| DRC, LVS | clean | lane clean (`closure-7`); top first pass LVS clean, DRC 32 off-grid tap pins, now on the grid but not yet checked | sign-off |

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
| `make signoff` | everything from a clean checkout: both levels to GDS and views, `signoff run` at both levels for the workload, the virus and the virus at rate 0.5, then `make checks floorplan-check` |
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
