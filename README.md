# Delphinus-MOD

Delphinus-MOD is the four-lane symbol modulator of a vector signal generator, in
IHP SG13G2 at 133.3 MHz. It plays a looped bit pattern as QAM, APSK or offset
QPSK symbols at any rate up to half the sample rate, and delivers four 12-bit
I/Q samples per clock (533 MS/s) to a DAC interface. The top level holds the
pattern memory, the mapper, the symbol timing, the register port and the MBIST
engine. Four hardened filter lanes (`filter_lane`) each compute one sample per
cycle with a root-raised-cosine polyphase filter.

![Top level of run release-11 (main at the grown outline, with antenna diodes beside the SRAMs' inputs and spares) after routing, grid hidden, the four lanes as blocks along the north edge](runs/delphinus_mod_routed.png)

Release 1.1 (commit 207e1b2) is the delivered block, and it replaces release
1.0 (commit cbec29e). No release tag is in the repository: name a release by
its commit. In run `release-3`, `make signoff SIGNOFF_FLAGS=--release` ran
as one command on the layouts of runs `lane-area-6` and `top-area-2`, and
every sign-off run of both levels, for the workload, the virus and the virus
at rate 0.5 (`virus_half`), ended SIGNOFF PASS. A first run of the same
command failed flat timing on hold at -0.050 ns, because the check counted
the port budgets from the mean clock arrival over the lanes' registers as well
as the top's; the check now reads the top's SDC as the top's views resolve
it, and record `release-3` gives the cause. The kit's extra DRC rules,
which a release of over 10,000 cells leaves out, passed on the same GDS in
runs of their own. Of the project's own checks, scan shift, unknown outputs
after reset, MBIST on the netlists, flat timing, the summed IR drop and the
floorplan check pass; `make sram-share` fails on a fault of the sign-off
command, described below, and stays open in `signoff/pending`. The lane fills
53.99% of its core, inside the specification's 53% +/- 1; release 1.0's lane
filled 56.4%.

Every open item is listed in `signoff/pending` with its figure and cause, and
`runs/` holds the record of each run, failed ones too. From a clean checkout
at 6 to 12 threads, the lane takes about 83 minutes to GDS and its final
stage's hold repair about 14 more (run `lane-area-6`), the top 2 hours
33 minutes at 12 threads from synthesis to its views (run `top-area-2`), and
the release runs and checks 52 minutes at 8 threads, and the top's DRC with
the kit's extra rules 57 minutes at 4 (run `release-3`). Main's flow, from a
clean clone with `make signoff THREADS=8 SIGNOFF_FLAGS=--record`, took 2 hours
16 minutes to the end of its sign-off runs and checks, with a second build
beside it (run `release-5`).

The SRAM share of the top's power is read low by the sign-off command's power
analysis, which weights an SRAM's read state by the separate probabilities of
its enables, so a pattern SRAM read at half the edges is charged half its read
energy. `make sram-share` stands in for that part of the power figure, `make
ir-sum` adds the missing power to the summed drop, and the item is listed as a
fault of the tool in `signoff/pending`.

## Rebuilding release 1.1, and main after it

Release 1.1's top does not rebuild from its commit. A clean checkout of
207e1b2 with an empty `build/`, run as `make signoff THREADS=8`, gave a lane
equal in every figure to `lane-area-6`, but a top that differs from
`top-area-2`: 384,910 against 385,164 um2 of cells, 26,280 against 26,285
timed endpoints and 4,410 against 4,420 excepted ones, hold +0.063 ns, and
the worst SRAM input `u_sram0` `A_DIN[51]` at 0.5789 ns. The top's sign-off
record check then failed in all three variants. The counts of the rebuild
equal those of `top-closure-7`, so the netlist or views of `top-area-2`
differ from what the committed flow gives, not only its placement and
routing. Release 1.1's flow removed buffers at the top's through-bus and DAC
ports in an order that followed memory addresses, so that each build of
its top could place and route differently (record `release-5`); that explains the
layout, not the counts, whose cause is not found. The lane's layout was found independent of
the thread count: its final DEF, without the header, and its netlist were
byte-equal from builds at 6 and 8 threads (record `lane-base`).

Main after release 1.1 carries the flow of release 1.2. Run `release-6` ran
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` as one command on a clean
clone of commit 745c392 with an empty `build/`, then the release runs on the
same build. Release 1.2 is still not released: both levels pass sign-off (below), but the
top's layout has not been compared with a second clean build at another
`THREADS` (the second build of `release-6` was stopped in the top's route
stage; its lane was byte-equal), and release 1.1 stays the delivered block.
Since run `release-5` the lane's flow clocks every port register and the
band south of its lowest SRAM row from small trees of their own, builds its
clock tree without dummy loads, repairs hold after the tree to 0.03 ns and
not at global route, and gives the final stage's delay cells the size that
each endpoint needs, in three rounds with antenna rounds after each
(records `lane-area-7` to `lane-area-10`): its cells went from 319,955 to
311,627 um2, inside the specification's band, and its margins are now above
release 1.1's. The lane's cell-area limit of 305,700 um2 is still missed.
Main adds spare cells at both levels (`flow/lib/spares.tcl`; Implementation,
section Spare cells), a flow thread count fixed in each level's
configuration (`NUM_CORES`, lane 6, top 12), a top placement that removes
buffers in the order of their names (the order of their handles, which
follows memory addresses, had made the top differ from build to build), a
route-stage repair that judges the SRAM inputs again after every antenna
round at both levels, a spare trial (`make spare-trial`, `make
spare-trial-signoff`), `make same-layout`, the scan-shift and floorplan
checks' rule for spare flops, an allowance for rounding in `make
sram-share`, and `scripts/area_breakdown.py`, which counts the cell area of a
level by stage and origin.

Main then changed what a reset does to a write in flight (commits 95d8244
and 3adad69). A `COEF` or `PATTERN` write that the core carried out before
`rst_n` fell now reaches the SRAMs, every SRAM pin changes only on `clk`
edges, and a write carried out in the cycle in which `reg_rst_n` falls is
done whole (Interface, section Resets of the register port; Implementation,
section Resets). Release 1.1 and release 1.0 have the fault: a reset at the
wrong moment can lose such a write, or write an SRAM row that nobody
addressed. The top's bench has a twelfth run, `test=reset_write`, which fails
on the earlier RTL, and `make reset-check` checks the registers behind the
SRAM pins and the crossings between the two resets. The final stage of both
levels gained a setup round ahead of its hold rounds (commit 703578f), after
the lane's first layout of the new RTL missed setup at sign-off by 0.067 ns,
and the top's hold margin in the final stage rose from 0.02 to the lane's
0.06 ns (commit facdc65), after the top first signed off at +0.027663 ns on a
pattern SRAM's mask pin. The lane's valid pipeline starts again at a stage
that `rst_n` clears (commit 5d7bf79), so an input present at the last edge of
a lane reset gives no sample; its bench has a sixth run,
`test=reset_inputs`, and `make reset-check` a third rule, port inputs. The
final stage's hold ECO puts the delay cell of an SRAM input in front of the
buffer that drives the net over the banks (commit 105f825). The lane's clock
tree step takes out the tree builder's latency-balancing delay buffers and
hangs the port registers at or before their target (commit 1b2fc32). Run
`release-9` laid out both levels of commit 1b2fc32 in main's build folder
and signed them off with `--record`: SIGNOFF PASS at both levels in all
three variants. Lane setup +0.231594 ns and hold +0.060467 ns, 311,277 um2
of cells, 53.9% of its core with the SRAMs, inside the specification's 53%
+/- 1; top setup +0.119907 ns and hold +0.062238 ns (release 1.1's top:
+0.294 and +0.056), 397,958 um2; worst SRAM input slews 0.5304 ns (lane)
and 0.5283 ns (top). The own checks pass, `make floorplan-check` included,
but `make sram-share` on its `tool:` row. The spare trial passed its nine
checks on the new lane. That layout had no second build at another
`THREADS` and no release runs, so release 1.2 is not released (record
`release-9`). A stricter copy of the kit's antenna deck, from the sign-off
command's notes and not a sign-off check, finds one net into a lane SRAM at
a ratio of 238.2 with no diode, listed in `signoff/pending`.

Both levels now put an antenna diode beside each SRAM input whose net a cell
other than a tie cell drives (commit 1686be8; Implementation, section
Antenna diodes), and `make strict-antenna` runs the kit's antenna deck in
that stricter form on both levels' GDS and fails above a ratio of 220. Run
`release-10` built both levels of that commit from an empty build folder on
a new machine and signed them off with `--record`: SIGNOFF PASS at both
levels in all three variants. The strict check passes: one lane net at
202.297 and one of the top's own at 200.478, over the deck's 200 and within
the 220 that the notes let stand. The diodes cost the lane 4,725 um2: its
cells take 317,135 um2, 54.40% of its core with the SRAMs, over the
specification's 53% +/- 1, so `make floorplan-check` fails on the lane's
utilization. The lane's setup margin fell to +0.06945 ns, under release
1.1's +0.181 ns, on the fan-out across a bank that records `release-7` and
`lane-area-10` describe (hold +0.060847 ns). The top signed off at setup
+0.102248 ns and hold +0.064612 ns with 402,309 um2 of cells (`release-9`:
+0.119907 ns, 397,958 um2). The lane's three misses are listed in
`signoff/pending` (record `release-10`).

Commit 4058a94 takes the diodes out of the flow's fanout count, as sign-off
counts fanout, clocks the lane's south band 0.15 ns ahead of the registers'
mean, sizes the lane's final setup round to 0.3 ns, and grows the frozen
outline within both die-area goals, the lane to 942.72 x 1,379.70 um and the
top to 3,920.64 x 1,961.82 um (Specification, section RTL freeze), since
the diodes' 4,725 um2 could not be recovered elsewhere (record
`lane-area-11`). Run `release-11` laid out both levels of it and signed
them off with `--record`. The lane fills 53.88% of its core with the SRAMs,
inside the specification's band, and `make floorplan-check` passes on it;
its setup is +0.26355 ns and its hold +0.060634 ns. Its cells take 317,105
um2, still over the limit. The lane fails sign-off on two new items, listed
in `signoff/pending`: port skew at two of bank Q0's read-data registers
(0.60086 ns against 0.5) and the slew at bank Q0's `A_DIN[9]` (0.6797 ns
against 0.5952), which the final stage's first hold round caused. The top
passes every check of its own, at setup +0.23258 ns and hold +0.064441 ns
with 403,679 um2 of cells, and fails only `levels`, since the lane fails.
The own checks pass but `make sram-share` (its `tool:` row), and `make
strict-antenna` finds no net over 200 at either level (record `release-11`).

Release 1.2's targets, as runs `release-5`, `release-6`, `release-9`, `release-10` and `release-11` measured them (release-6 on the RTL before the reset fix):

| Target | Required | `release-6` (commit 745c392) | `release-9` (commit 1b2fc32) | `release-10` (commit 1686be8) | `release-11` (commit 4058a94) | Run |
|---|---|---|---|---|---|---|
| Lane cells, spares and ties included | at most 305,700 um2 (53.5% of the core) | 311,627 um2 (53.97% with the SRAMs, inside the specification's 53% +/- 1): missed by 5,927 um2, listed in `signoff/pending` with what limits it; 319,955 um2 in `release-5`; four records of attempts, `lane-area-7` to `lane-area-10` | 311,277 um2 (53.94%, inside the band): missed by 5,577 um2, listed in `signoff/pending` | 317,135 um2 with 868 antenna diodes beside the SRAMs' inputs (4,725 um2): missed by 11,435 um2, and 54.40% with the SRAMs, over the specification's band; both listed in `signoff/pending` | 317,105 um2 at the grown outline, 53.88% with the SRAMs, inside the specification's band: missed by 11,405 um2, listed in `signoff/pending`; five attempts in `lane-area-11` | `release-6`, sign-off; `lane-area-10`; `release-9`, sign-off; `release-10`, sign-off; `release-11` |
| Lane margins no smaller than release 1.1's | setup +0.181, hold +0.058 ns | setup +0.19632, hold +0.060805 ns | setup +0.231594, hold +0.060467 ns | setup +0.06945 ns, under release 1.1's, listed in `signoff/pending`; hold +0.060847 ns | setup +0.26355, hold +0.060634 ns | `release-6`, sign-off; `release-9`, sign-off; `release-10`, sign-off; `release-11` |
| Worst SRAM input, slow corner, both levels | at most 0.565 ns | lane 0.530175 ns (`u_bank_q1` `A_BIST_REN`); top 0.517941 ns (`u_sram3` `A_DIN[13]`) | lane 0.5304 ns (`u_bank_i0` `A_DIN[43]`); top 0.5283 ns (`u_sram1` `A_DIN[34]`) | lane 0.5308 ns (`u_bank_q1` `A_DIN[20]`); top 0.5333 ns (`u_sram1` `A_DIN[47]`) | lane 0.6797 ns (`u_bank_q0` `A_DIN[9]`), over the SRAM's own 0.5952 ns and listed in `signoff/pending`; top 0.5156 ns (`u_sram1` `A_DIN[5]`) | `release-6`, sign-off; `release-9`, sign-off; `release-10`, sign-off; `release-11` |
| Top margins (not a target of this release) | release 1.1: setup +0.294, hold +0.056 ns | setup +0.326648, hold +0.060793 ns, above release 1.1's | setup +0.119907, hold +0.062238 ns: setup under release 1.1's | setup +0.102248, hold +0.064612 ns: setup under release 1.1's | setup +0.23258, hold +0.064441 ns: setup under release 1.1's | `release-6`, sign-off; `release-9`, sign-off; `release-10`, sign-off; `release-11` |
| Spares | 1% to 1.5% of each level's cells | lane 40 gate and 3 full clusters, 3,877 um2 (1.2%); top 52 gate and 4 full clusters, 5,066 um2 (1.3%) | lane 39 gate and 3 full clusters, 3,799 um2 (1.2%); top 50 gate and 4 full clusters, 4,910 um2 (1.2%) | lane 39 gate and 3 full clusters, 3,799 um2 (1.2%); top 48 gate and 4 full clusters, 4,754 um2 (1.2%) | lane 40 gate and 3 full clusters, 3,877 um2 (1.2%); top 50 gate and 4 full clusters, 4,910 um2 (1.2%) | `release-4`, flow log; the same in `release-6`; `release-9`, flow log; `release-10`, flow log; `release-11` |
| Same layout at another `THREADS` | identical | `release-5`: both levels equal from clean clones at `THREADS=8` and `THREADS=4` (`make same-layout`); `release-6`: the lane's final database byte-equal in a second clone at `THREADS=4`, whose top was stopped before its final stage, so the top was not compared | not run | not run | not compared | `release-5`, `release-6`; `release-11` |
| Spare trial in metal only | frozen, placement, routing, antenna, drc, lvs, equiv, slack, electrical pass | all nine pass on `release-6`'s lane; 0 cells added or moved, 7 nets rerouted | all nine pass; 0 cells added or moved, 7 nets rerouted | all nine pass; 0 cells added or moved, 7 nets rerouted | eight pass; `electrical` fails on the lane's own `A_DIN[9]`; 0 cells added or moved | `release-6`; `release-9`, spare trial; `release-10`, spare trial; `release-11` |
| Sign-off with `--record`, then `--release` | SIGNOFF PASS | both levels PASS in all three variants, with `--record` and again with `--release` on the same build | both levels PASS in all three variants with `--record`; `--release` not run | both levels PASS in all three variants with `--record`; `--release` not run | both levels FAIL in all three variants with `--record`: the lane on `clocks` (port skew 0.60086 ns) and `electrical` (`A_DIN[9]`), both listed in `signoff/pending`; the top on `levels` alone; `--release` not run | `release-6`; `release-9`, sign-off; `release-10`, sign-off; `release-11` |
| Own checks but `make sram-share` | pass | scan shift at both levels, unknown outputs, MBIST, flat timing (setup +0.197, hold +0.061 ns), the summed IR drop (0.821% VDD, 0.723% VSS) and the floorplan check (the lane at 54.0%) pass; `make sram-share` fails on its `tool:` row only | all pass, flat timing setup +0.120, hold +0.060 ns, summed IR drop 0.790% VDD, 0.700% VSS, floorplan check with the lane at 53.9% | scan shift, unknown outputs, reset crossings, MBIST, flat timing (setup +0.070, hold +0.061 ns), the summed IR drop (0.779% VDD, 0.714% VSS) and the strict antenna check (nets at 202.297 and 200.478, within 220) pass; the floorplan check fails on the lane's utilization, 54.4%; `make sram-share` fails on its `tool:` row only | all pass, flat timing setup +0.226, hold +0.061 ns, summed IR drop 0.770% VDD, 0.712% VSS, floorplan check with the lane at 53.9%, strict antenna check with no net over 200; `make sram-share` fails on its `tool:` row only | `release-6`; `release-9`, `make signoff`; `release-10`, `make signoff`; `release-11` |

## Targets and results

Lane figures come from run `lane-area-6` (flow of commit 46fc461, final stage
of commit 1c03bd5), top figures from run `top-area-2`, built on that lane.
The sign-off figures and the project's checks of both come from run
`release-3` (commit a87a54b), `make signoff SIGNOFF_FLAGS=--release` on those
layouts. Benches and coverage come from the CI run of the landing commit.
Setup is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.23 ns
uncertainty, on sign-off's extraction (1.12 times nominal capacitance for
setup, 0.88 times for hold).

| Target | Required | Measured | Run |
|---|---|---|---|
| Sample rate | 532 MS/s | 533.33 MS/s | top bench, `test=workload` |
| Symbol rate | 266 MBd | 266.67 MBd | top bench, `test=workload` |
| Through-bus latency | exactly 2 cycles | 2 | top bench |
| Lane latency | at most 10 cycles | 9 | lane bench |
| Core clock, setup, lane | 7.5 ns met | +0.181 ns, TNS 0 | `release-3`, sign-off |
| Core clock, setup, top | 7.5 ns met | +0.294 ns, TNS 0, recovery met | `release-3`, sign-off and `make flat-timing` |
| Hold, fast corner | met | lane +0.058 ns, top +0.056 ns; flat timing of both +0.056 ns | `release-3`, sign-off and `make flat-timing` |
| Lane cells (estimate 18,000) | `SPAN` nearest the estimate | 18,498 at `SPAN` = 6 | `lane-area-6` synthesis |
| Top cells (estimate 14,000) | | 14,048 (sign-off counts 14,044) | `top-area-2` synthesis |
| Lane outline at RTL freeze | 938.88 x 1,372.14 um, within 1% | 938.88 x 1,372.14 um (1,288,275 um2) | `release-3`, sign-off goal |
| Top outline at RTL freeze | 3,905.28 x 1,954.26 um, within 1% | 3,905.28 x 1,954.26 um (7,631,932 um2) | `release-3`, sign-off goal |
| Lane utilization | 53% +/- 1 | 53.99% (311,935 um2 of cells and 372,722 um2 of SRAMs over a core of 1,268,077 um2) | `release-3`, `make floorplan-check` |
| Channels between lanes | at most 30 um | 29.76 um | `release-3`, `make floorplan-check` |
| Power, workload / virus / virus at 0.5 | | lane 36.0 / 64.8 / 55.5 mW; whole block 204.8 / 343.0 / 309.2 mW | `release-3`, sign-off's power check, each lane at its own run's figure |
| Static IR drop, share at the virus | lane 0.4%, top 1.2% | lane 0.29% VDD, 0.31% VSS; top 0.36% VDD, 0.27% VSS | `release-3`, sign-off's ir check |
| Static IR drop, sum at 1.25 times the virus | 2% of 1.2 V | 1.25 x (4.39 + 3.43) mV = 0.815% on VDD, 1.25 x (3.31 + 3.71) mV = 0.731% on VSS, with the SRAM reads that the top's report leaves out | `release-3`, `make ir-sum` |
| Scan shift, MBIST on the final netlists | pass | scan 21 chains, 10,228 flip-flops, longest 582; MBIST March C- over 20 SRAMs, `mbist_done` seen 2,578 edges after the first edge that samples `mbist_mode` high, both counted | `release-3`, `make scan-sim-delphinus_mod`, `make mbist-sim` |
| DRC, LVS | clean | both levels clean under the kit's main and extra rules; its density rules were not run | `release-3`, sign-off; the lane's extra rules in `lane-area-6` |
| Electrical | no pin over its limit | lane clean; top clean, the worst pin the SRAM input `A_DIN[51]` at 0.5915 ns against 0.5952 | `release-3`, sign-off |

Release 1.0 (runs `closure-7` and `top-closure-7`, sign-off `release-2`)
against release 1.1:

| Target | Required | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Lane utilization | 53% +/- 1 | 56.4%, 342,883 um2 of cells | 53.99%, 311,935 um2 of cells |
| Setup, slow corner, lane / top | 7.5 ns met | +0.134 / +0.058 ns | +0.181 / +0.294 ns |
| Hold, fast corner, lane / top | met | +0.001 / +0.008 ns | +0.058 / +0.056 ns |
| Power of the block, workload / virus / virus at 0.5 | | 240.2 / 383.1 / 350.3 mW | 204.8 / 343.0 / 309.2 mW |
| Summed IR drop at 1.25 times the virus, VDD / VSS | 2% | 0.887% / 0.840% | 0.815% / 0.731% |
| Sign-off | SIGNOFF PASS | PASS at both levels, all three variants | PASS at both levels, all three variants |
| Own checks | pass | floorplan check FAIL (utilization), sram-share FAIL (tool) | sram-share FAIL (tool) |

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
| `make ci` | the test command: sign-off of design, bench, coverage and mutants at both levels, the lane's flow through global placement with its checks, the early sign-off runs, the floorplan check, the reset-crossing check and the strict antenna check's test |
| `make` | both levels to GDS, lane first, and the hand-off views of each (GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of each mode) in `build/views/` |
| `make signoff` | everything from a clean checkout: both levels to GDS and views, `signoff run` at both levels for the workload, the virus and the virus at rate 0.5 (the lane's while the top is built), then `make checks floorplan-check`; `SIGNOFF_FLAGS=--record` records the figures, and a release then runs `make signoff-runs SIGNOFF_FLAGS=--release` on the same build |
| `make place` | both levels through detailed placement, with timing reports and pictures |
| `make LEVEL-STAGE` | one stage of one level, for example `make filter_lane-globalplace`; the stages are `synth`, `floorplan`, `globalplace`, `place`, `cts`, `grt`, `route`, `final`, `abstract` and `views`, and the pictures `picture`, `routed-picture`, `grid-picture` and `spares-picture` |
| `make handoff RUN_filter_lane=RUN RUN_delphinus_mod=RUN` | gathers both levels' views into `build/handoff/` with a manifest of sizes, hashes, runs and commit |
| `make checks` | the project's own checks on the final layouts: scan shift, unknown outputs, reset crossings of the RTL (`make reset-check`), MBIST on the netlists, flat timing, the summed IR drop, the SRAM share of power and the strict antenna check of both GDS (`make strict-antenna`) |
| `make spare-trial`, `make spare-trial-signoff` | a spare buffer put into a long net of a copy of the routed lane in metal only, then sign-off of frozen, placement, routing, antenna, drc, lvs, equiv, slack and electrical on it with `signoff/filter_lane_spare_trial.toml`; not released |
| `make same-layout SAME_LAYOUT_OTHER=DIR` | both levels' final DEF, netlist, SPEF, GDS, LEF and Liberty views in `build/` against another build folder, equal but for the writers' dates |
| `make floorplan-check` | utilization, keep-outs, pin sides, macro orientation, channels, chain lengths and routing layers of both final layouts |
| `python3 tests/generate_cases.py` | the bench cases from the reference model |

A stage is rebuilt only when the content of its inputs changes. Results go to
`build/`, which you can make a link to a scratch disk. Each level's
configuration fixes the flow's thread count (`NUM_CORES`: lane 6, top 12), so
that a build gives the same layout at any `THREADS`; `THREADS` (4 by default)
sets the thread count of sign-off, the checks and the pictures. The flow's
scripts order what they change by name or by position, never by an object's
handle, whose text follows its memory address and so changes from run to run.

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
