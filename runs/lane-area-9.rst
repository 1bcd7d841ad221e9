lane-area-9: the window's port registers clocked early, and the lane's flow that follows
========================================================================================

Record ``lane-area-8`` left the lane at 319,955 um2 of cells in run
``release-5`` (54.6% of its core with the SRAMs), over the specification's
53% +/- 1 and over the release 1.2 limit of 305,700 um2. Its attempts H2 and
H3 ran without hold repair before routing, and their route stages stalled over
the SRAMs. This record finds where the clock tree step's hold cells go, moves
their cause into the clock tree, and brings the attempts that follow from it
as far as one session allowed. None of them is in the flow: the best,
attempt K7, gives 312,146 um2 (54.0%, 106 um2 over the band's upper edge of
312,040 um2) with setup +0.302 ns, but its sign-off run fails ``clocks``
(port skew) and ``antenna``, and the attempt that followed from those
failures (K11) came out worse. Each attempt that reached the final stage is
committed as a patch for ``git apply`` on commit acea213
(``runs/lane-area-9-attempt-k7.patch``, ``runs/lane-area-9-attempt-k11.patch``).

Every attempt ran at the flow's 6 threads in a build folder of its own, from
a copy of run ``release-5``'s lane up to placement (main's flow up to
placement is unchanged since that run), from the clock tree step on. Figures
are the flow's own reports unless a sign-off run is named.

The cause: port registers clocked after the mean arrival
--------------------------------------------------------

The lane's input budgets count from the registers' mean clock arrival, with
a minimum input delay of 0 (the specification's interface section: minimum
delays are at most 0). A register whose clock comes after the mean therefore
needs the input path to add what it comes late, plus its hold time, the
0.05 ns of uncertainty and the flow's margin. Probes on ``release-5``'s routed
lane with sign-off's slow extraction (``find_timing_paths`` and
``report_checks`` in an OpenROAD session; the probe scripts are not
committed):

- The 134 ``window`` registers that ``win_sym`` feeds through a buffer were
  clocked 0.04 to 0.345 ns after the mean (0.10 ns on average) at the slow
  corner; ``fraction``, ``offset``, ``mode_stage`` and the ``bist_*``
  registers 0.07 to 0.11 ns after it; the ``table_*`` registers, behind the
  table's clock gate, 0.002 to 0.025 ns before it.
- The paths that the ``win_*`` registers start have setup to spare: 3.205 ns
  from ``window``, 1.619 from ``fraction``, 1.544 from ``offset``, 0.697 from
  ``mode_stage``. At the fast corner, their paths to other registers have 0.15
  ns of hold or more but for 5 endpoints (``low_fraction_read`` and one scan
  input), and 22 under 0.25 ns.
- A probe listed where the clock tree step's hold cells went (attempt J2
  below, whose first form of the early clock did not move the registers
  ahead of the mean): 136 in front of ``window`` ``D``, 16 of ``fraction``,
  2 of ``offset``, 32 of ``table_data``, 8 each of ``table_address`` and
  ``bist_address``, 4 of ``table_bank``, 8 of ``low_fraction_read``, and the
  rest on scan inputs, 276 in all.

So the ``win_*`` registers are clocked ahead of the mean, on a small tree
of their own, and keep their hold from the clock instead of from a delay cell
for each bit. The ``table_*`` and ``bist_*`` registers are left on the tree:
they drive the SRAMs' inputs, whose hold an earlier clock would spend (0.132
ns of hold at the fast corner on the worst ``A_DIN`` in ``release-5``).

The change (in the patches, not in the flow)
--------------------------------------------

- ``flow/lib/pre_cts.tcl`` takes the clock pins of the registers that the
  ports named by ``EARLY_PORT_INPUTS`` reach through buffers only, and that
  hang on the clock port's own net, off the clock net before the tree is
  built (``flow/lib/clock.tcl``, ``detach_port_registers``). The lane names
  ``win_*``: 156 registers.
- After the tree, ``hang_port_registers`` gives them a small tree: a
  ``sg13g2_buf_4`` for each group of at most eight registers near one another
  (32), a buffer for each group of at most eight of those (4), and a chain
  of buffers from the root buffer's net to that level, as many as the target
  0.2 ns ahead of the other registers' mean at the slow corner asks for. The
  chain is built again with its count corrected by what it missed, and the
  nearest kept.
- No dummy loads in the tree (``-dont_use_dummy_load``): in attempt K1 the
  tree builder added 129 of them, 1,188 um2, only to balance the leaves.
- Hold is repaired after the tree only to 0.03 ns, in place of 0.1 ns, and
  not at global route (attempt G of ``lane-area-7``), since the final stage's
  hold check and ECO repair each endpoint on the routed wires with the delay
  cell that its shortfall asks for, in two rounds, to the lane's margin of
  0.06 ns (attempt H1 of ``lane-area-8``).
- The route stage repairs setup on the routed wires to 0.25 ns in the lane
  (attempt H2 of ``lane-area-8``), so that setup keeps release 1.1's margin.
- ``flow/lib/eco.tcl``: a clock pin of a spare flop, which the flow keeps
  from sizing and removal, may move to the route stage's new clock buffer
  like any other sink. Attempts K3 and K4 stopped there with ``RSZ-3006``;
  main's route stage would stop the same way if a leaf with a spare flop
  ever came over 0.14 ns. This fix is in the patches only.

Attempts
--------

.. list-table:: Attempts, by stage (cell area without fill, um2)
   :header-rows: 1

   * - Attempt
     - Change against the flow of ``release-5``
     - After the tree
     - After global route
     - Final
   * - J1
     - H3 of ``lane-area-8`` and the first form of the early clock (lead
       0.15 ns, each group of registers hung on a tap of the tree)
     - 303,562
     - 306,962
     - stopped: setup -0.945 ns as routed; the reroute of the route stage's
       first antenna round held 3 violations on TopMetal1 over ``u_bank_i1``
       (x 371 to 399 um, y 893 to 983 um), where H2 and H3 stalled
   * - J2
     - G, H1 and that first form, setup at global route only below -0.3 ns
     - 308,069 (276 hold cells)
     - 311,516, setup -0.952 ns
     - stopped at global route
   * - K1
     - G, H1, the early clock (small tree hung on a tap, lead 0.2 ns), route
       stage's setup margin 0.25 ns
     - 305,913 (144 hold cells)
     - 311,053
     - 314,020 (54.2%): setup +0.308, hold fast +0.026 ns (flow)
   * - K3
     - K1 with ``sg13g2_buf_2`` leaves and no dummy loads
     - 303,475
     - 309,453
     - stopped in the route stage: 47 clock nets with register pins over
       0.14 ns (21 in K1), and ``RSZ-3006`` on a leaf with a spare flop
   * - K4
     - K3 with hold repaired after the tree to 0.03 ns
     - 302,544 (82 hold cells)
     - 308,421
     - stopped as K3
   * - K7
     - K1's changes, no dummy loads, hold after the tree to 0.03 ns, and the
       small tree hung on the root buffer through a chain of its own
     - 303,781 (80 hold cells)
     - 308,844
     - 312,146 (54.0%): setup +0.302, hold fast +0.056 ns (flow)
   * - K8
     - K7 with dummy loads and hold after the tree to 0.1 ns
     - (142 hold cells)
     - not read
     - 314,659 (54.2%): setup +0.254, hold fast +0.064 ns (flow)

Three more runs were stopped early and are not in the table: K2 (K1 with
the route stage's setup margin at 0.1 ns, stopped before the route stage to
free its threads, equal to K1 until then), and K5 and K6 (K7's settings with
K1's way of hanging the small tree, K6 also with setup at global route
repaired only below -0.3 ns), stopped in the route stage once K1's sign-off
run showed that way loads the tree (global route setup -0.389 and -0.378 ns,
as routed -0.482 and -0.669 ns).

J1 and J2 hung each group of registers on the tap of the tree whose arrival
came nearest the target, tried among five: the groups landed 0.12 ns before
to 0.16 ns after the mean (J1, at placement), not ahead of it. K1 built a
small tree for all of them and hung its top on one tap, built up to four
times with the target corrected by what the last one missed: the registers landed 0.25 ns ahead of the
mean at placement, and the tree step's hold cells fell from 276 to 144.

The sign-off run of K1's lane (``signoff run signoff/filter_lane.toml -D
variant=workload``, not recorded) passed 29 checks, among them slack with
setup +0.308 ns and hold +0.0605 ns, and failed ``clocks`` and ``record``:

- ``port_skew/func/slow_1p08V_125C/clk 0.56962 ns (at most 0.5),
  table_bank[3]$_DFF_P_/CLK at 2.661, mean 2.091; 45 of 265 port registers
  over``. K1's small tree hung on ``clknet_1_0_0_clk``, the net ahead of the
  four delay buffers that the tree builder puts before the table's clock
  gate, and its long branch made that net and the delay chain slow: the
  table's registers came 0.57 ns after the mean. K7 hangs the small tree on
  the root buffer's net instead, through a chain of 9 buffers, and loads no
  net of the tree.
- ``record``: setup 0.30827 against the recorded 0.11453, outside the record
  check's band, as a changed layout must be until a run records it.

K3 and K4 show what ``sg13g2_buf_2`` leaves would save in the tree (1,197
um2) but their slower leaves put 47 clock nets over the route stage's 0.14 ns
at the slow corner, which the route stage then buffers with ``sg13g2_buf_8``:
not kept.

K7 by stage: 303,781 um2 after the tree, 308,844 after global route (+5,063:
121 wire buffers, 129 rebuffers, resizing, 123 diodes), 310,154 after the
route stage (+1,310), 312,146 final (+1,992: the hold ECO's 127 and 7 delay
cells). Its hold ECO's first round listed 30 ``table_data`` inputs
(``sg13g2_dlygate4sd2_1``), 14 ``u_select.symbols_i`` ``D`` inputs behind the
early ``window`` registers (``sg13g2_dlygate4sd3_1``), 8 ``bist_address``,
8 ``table_address`` and scan inputs. Against ``release-5`` (319,955 um2) K7
is 7,809 um2 smaller; against the band it is 106 um2 over.

K7 at sign-off, and the attempts after it
-----------------------------------------

``signoff run signoff/filter_lane.toml -D variant=workload -j 4`` on K7's
lane (not recorded) passed 28 checks and failed three:

- ``clocks``: ``port_skew/func/slow_1p08V_125C/clk 0.60398 ns (at most
  0.5), bist_value_stage[1]$_DFF_P_/CLK at 2.719, mean 2.116; 67 of 265 port
  registers over``. A probe with sign-off's slow extraction read the
  ``window`` registers 0.157 to 0.213 ns ahead of the mean, as planned, but
  the ``bist_*`` registers 0.54 to 0.63 ns and the ``table_*`` registers
  0.57 to 0.59 ns after it (0.07 and -0.01 ns in ``release-5``). With the
  156 registers taken off before the tree was built, the tree builder
  reached the port band's remaining registers through long branches:
  ``clkbuf_4_1_0_clk_regs`` drove 0.173 pF and ``clkbuf_6_4__f_clk_regs``
  0.271 pF (0.479 ns), and the delay buffer ahead of the table's clock gate
  0.282 pF.
- ``antenna``: ``clk_root7874 on Metal3 at clkport_trunk_1/A (ratio
  313.66, at most 200.00)``, the input of the small tree's first chain
  buffer, which the flow's own antenna check after the route stage did not
  report.
- ``record``: the changed layout's setup (0.30227 against 0.11453 ns) and
  cell area, as expected before a run records it.

Its other figures: setup +0.30227 ns, hold +0.040034 ns (release 1.1:
+0.058), cell area 312,145.7 um2, utilization 54.008%, clock slew 100.7 ps,
power 35.90 mW.

Three more attempts followed, stopped or finished in the flow only:

.. list-table:: Attempts after K7 (flow's reports)
   :header-rows: 1

   * - Attempt
     - Change against K7
     - Result
   * - K9
     - no hold repair after the tree
     - 302,475 um2 after the tree, 308,254 after global route (setup -0.481
       ns); stopped for K10 and K11, whose change K7's sign-off asked for
   * - K10
     - the window's registers stay on the clock net while the tree is built
       and move to the small tree after it (the tree's buffers left without
       sinks removed: 14)
     - registers 0.144 ns ahead of the mean at placement; 65 hold cells
       after the tree; global route stopped with ``GRT-0116`` (congestion)
   * - K11
     - K10, with the chain's first buffer beside the root buffer
     - 315,052 um2 (54.2%); setup -0.592 ns at global route, -0.394 ns as
       routed; the hold ECO put in 231 and 3 cells and left 4 endpoints
       with too little setup: final setup +0.035, hold -0.090 ns (flow).
       Not run through sign-off.

K10 and K11 differ only in where the chain's first buffer stands, and one
overflowed at global route while the other did not; K11's setup at global
route came out 0.6 ns worse than K7's. Neither was diagnosed further in this
session.

Open
----

- No attempt of this record is in the flow. Main's flow is still run
  ``release-5``'s, at 319,955 um2.
- K7 is the smallest lane through the final stage so far, 312,146 um2
  (54.0%): 106 um2 over the specification's band and 6,446 over the release
  1.2 limit, and its sign-off fails port skew (the ``bist_*`` and
  ``table_*`` registers up to 0.63 ns after the mean) and one antenna on the
  root net. Its hold at sign-off, +0.040 ns, is under release 1.1's +0.058.
- The next step that these runs point to: keep the tree as the builder makes
  it with every register on it (as K10 and K11 do), and find why K11's
  global route and routed setup came out so much worse than K7's before
  judging the early clock on them; or keep K7's tree and hang the ``bist_*``
  registers on the small tree too, at the mean. Neither was run.
- The ``table_*`` registers behind the table's clock gate still take a
  delay cell for each bit at the final stage, and the tree step's hold cells
  before that: the tree builder delays the gate by four buffers to balance
  its short subtree against the registers' tree. Not changed here.
- ``flow/lib/eco.tcl``'s spare-flop case (above) is a weakness of main's
  route stage, fixed only in the patches.
