lane-area-10: every port register and the band south of the SRAMs on trees of their own
=========================================================================================

Record ``lane-area-9`` left the best lane, attempt K7, at 312,146 um2 of
cells (54.0% of its core with the SRAMs, 106 um2 over the band's upper edge
of 312,040 um2). Its sign-off run failed ``clocks`` on port skew (the
``bist_*`` and ``table_*`` port registers up to 0.63 ns after the registers'
mean arrival) and ``antenna`` on the root net. This record finds why those
registers came late, puts the change that follows from it into the flow
(commits f9de471 and 745c392), and gives the lane that it builds.

Every attempt ran at the flow's 6 threads in a build folder of its own, from
a copy of run ``release-5``'s lane up to placement (main's flow up to
placement is unchanged since that run), from the clock tree step on.
Figures are the flow's own reports unless a sign-off run is named. The
sign-off runs here are workload runs without ``--record``, on the attempt's
own build; each fails the ``record`` check, since its figures differ from
``release-5``'s recorded ones.

Why the port band's registers came late
---------------------------------------

The four SRAMs of the lane lie in two rows of two, each 784 um wide, from x
= 4.8 to 789.3 um of a core 929 um wide. The lowest row starts at y = 166.3
um, and the band below it holds the clock port, the root buffer and every
input port register. In K7 the tree builder reached that band's remaining
registers from its tree's centre above the row, through branches whose last
buffers stood at the row's north edge and drove wires round or over it.

An OpenROAD session on K7's clock tree database (``4_cts.odb``, placement
estimate) and on its final database (sign-off's slow extraction from its
sign-off run) read the same registers' clock arrivals against the mean:

.. list-table:: Attempt K7, slow corner, against the registers' mean arrival
   :header-rows: 1

   * - Registers
     - After the tree (estimate)
     - Routed (sign-off extraction)
   * - ``table_*`` (behind the table's clock gate)
     - +0.099 to +0.112 ns
     - +0.566 to +0.586 ns
   * - ``bist_address``, ``bist_memory_enable``, ``bist_value_stage``
     - +0.127 to +0.143 ns
     - +0.625 to +0.634 ns

The estimate was 0.4 to 0.5 ns short. On the routed wires, the branch to the
``bist_*`` registers ran through ``clkbuf_4_1_0_clk_regs`` (0.173 pF, 0.286
ns of slew) and ``clkbuf_6_4__f_clk_regs`` (0.271 pF, 0.430 ns of slew), both
``sg13g2_buf_4`` at y = 295 um, and the table's clock gate through the tree
builder's four delay buffers, the first of which (``delaybuf_0_clk``, also at
the row's north edge) drove 0.282 pF at 0.451 ns of slew. The flow cannot
balance what its estimate does not see, so the fix keeps those registers off
the tree builder's branches.

The change (in the flow)
------------------------

In ``flow/lib/pre_cts.tcl`` and ``flow/lib/clock.tcl``, for the lane
(``flow/filter_lane/backend.mk``):

- The registers that the ``win_*``, ``tbl_*`` and ``bist_*`` inputs reach
  through buffers (171) leave the clock net before the tree is built, as the
  window's 156 did in K7, and hang after it on a small tree of their own:
  a buffer for each group of at most eight, and a buffer for each group of
  at most eight of those, at the groups' centres, and a chain of
  ``sg13g2_buf_4`` from the root buffer, as many as bring their mean arrival
  nearest 0.2 ns ahead of the other registers' mean at the slow corner
  (``hang_port_registers``). The chain's first buffer stands beside the root
  buffer, so that the root net's wire to it is short: in K7 that buffer was a
  step along the way, and sign-off found its input at an antenna ratio of
  313.66 on Metal3.
- Clock gates on the clock net whose registers those inputs reach (the
  table's gate, ``u_table_gate.u_cell``, with 45 registers) stay on the tree
  while it is built, so that the tree builder builds their own subtree, and
  then move to a chain of their own from the root, sized to bring their
  registers to the same target. The tree builder's delay buffers that fed the
  gate, left without a load, are removed (four).
- The other registers south of the lowest SRAM row (248, among them the
  ``u_band_a`` taps, ``u_output_*``, ``low_fraction*`` and spare flops)
  also leave the clock net before the tree is built and hang on a small tree
  of their own, built the same way, at the other registers' mean
  (``detach_band_registers``, ``SOUTH_BAND_REGISTERS``).
- The rest is K7's (record ``lane-area-9``): no dummy loads in the tree, hold
  after the tree to 0.03 ns, no hold repair at global route, the route stage's
  setup repair to 0.25 ns at the lane, and the final stage's hold check
  choosing the smallest delay cell that covers each endpoint's shortfall.
- The final stage's hold ECO adds antenna rounds after it routes the split
  nets again (``flow/lib/hold_eco.tcl``): diodes with the route stage's ratio
  margin and the nets routed again, while a round adds diodes, at most three.
- The lane's final stage runs three rounds of hold check and ECO, the top two
  (``Makefile``, ``FINAL_SCRIPTS_*``).
- ``buffer_far_clock_pins`` no longer stops with ``RSZ-3006`` when a leaf
  that it splits holds a spare flop (the latent fault that record
  ``lane-area-9`` listed).

Attempts
--------

.. list-table:: Attempts of ``lane-area-10``
   :header-rows: 1

   * - Attempt
     - Change against K7
     - After the tree (um2)
     - After global route (um2)
     - Final (um2)
     - Flow setup / hold fast (ns)
     - Sign-off
   * - K12
     - ``tbl_*`` and ``bist_*`` registers on the port tree; the table's gate on a chain of its own; chain's first buffer beside the root
     - 302,671
     - 307,862
     - 311,438
     - +0.176 / +0.055
     - setup +0.17605, hold +0.054539; ``clocks`` passes; fails ``antenna`` (2 nets)
   * - K13
     - K12 and the band south of the lowest SRAM row on a tree of its own
     - 302,727
     - 308,424
     - 311,540
     - +0.197 / +0.057
     - setup +0.19679, hold +0.060755; ``clocks`` passes; fails ``antenna`` (5 nets)
   * - K13b
     - K13 and antenna rounds after each hold ECO
     - (K13's)
     - (K13's)
     - 311,612
     - +0.197 / +0.055
     - setup +0.1968, hold +0.054865; 30 checks pass, fails only ``record``
   * - K13c
     - K13b and a third round of hold check and ECO
     - (K13's)
     - (K13's)
     - 311,627
     - +0.196 / +0.057
     - setup +0.19632, hold +0.060805; 30 checks pass, fails only ``record``

Notes on each:

- **K12.** The 171 port registers came through 10 chain buffers to 2.082 to
  2.120 ns at the slow corner (estimate) against a target of 2.052 ns; the
  gate came through 10 buffers, its 45 registers at 2.091 to 2.118 ns. The
  tree step's hold repair found 44 endpoints and added 33 cells (K7: 80). At
  global route the flow's report read setup -0.504 ns: the root net, routed
  round the lowest SRAM row, took the path from the root buffer to the tree
  builder's root (``clkbuf_regs_0_clk``) to 1.047 ns, against 0.387 ns in the
  tree step's report and 0.376 ns on K7's routed wires. So every register on
  the builder's tree read late against the chains, which the estimate at
  global route reads close to their routed delay. The routed wires did not
  keep that: as routed, setup read -0.098 ns, and after the route stage's
  repair (29 cells sized up) +0.131 ns. Sign-off passed ``clocks`` and
  failed ``antenna`` on two nets that the final stage's hold ECO had routed
  again: ``net6793`` at ``hold_eco_918399/A`` (ratio 412.12 on Metal4) and
  ``net6768`` at ``u_bank_i0.u_macro/A_DIN[55]`` (433.83 on Metal3). K12 is
  committed as a patch for ``git apply`` on commit 62fddff
  (``runs/lane-area-10-attempt-k12.patch``); it is not in the flow.
- **K12's worst path at global route** started at ``low_fraction[4]``, a
  register south of the SRAM row that the tree builder clocked through
  ``clkbuf_5_2__f_clk_regs`` (0.229 pF, 0.361 ns of slew): the band's other
  registers had the same long branches as the port registers in K7. So K13
  gives the whole band a tree of its own.
- **K13.** 248 registers of the band came through 10 chain buffers to 2.251
  to 2.356 ns against a target of 2.229 ns (estimate); the port registers to
  2.083 to 2.121 ns against 2.029; the gate's registers through 9 buffers to
  1.966 to 1.993 ns. The tree step added 33 hold cells (38 endpoints). Global
  route read setup -0.444 ns, again from the root net (1.080 ns to the
  builder's root); as routed -0.459 ns, and +0.135 ns after the route stage's
  repair (28 cells sized up); hold as routed -0.095 ns slow, -0.047 ns fast.
  The final stage's two hold rounds added 50 and 14 delay cells. Sign-off
  passed ``clocks`` and failed ``antenna`` on five nets, four with a hold
  ECO cell on them (two also reach an SRAM's ``A_DIN``) and one ``wire``
  buffer's net to ``u_select.symbols_q[25]``.
- **K13b.** The hold ECO's first round added 16 diodes in one antenna round;
  the second round's 13 cells needed none. Sign-off passed ``antenna`` and
  every other check but ``record``. Its hold, +0.054865 ns at
  ``u_bank_i0.u_macro`` ``A_DIN[1]``, was under release 1.1's +0.058455 ns:
  the second round had listed that input at +0.0015 ns and given it the
  smallest delay cell, which the hold check counts as 0.07 ns from what it
  gave registers' ``D`` inputs, and which gave this SRAM input 0.053 ns.
- **K13c.** The third round listed one endpoint, ``u_bank_i0.u_macro``
  ``A_DIN[59]`` at +0.0549 ns, and gave it the smallest delay cell. Sign-off
  then read setup +0.19632 ns and hold +0.060805 ns, both above release
  1.1's (+0.18096 and +0.058455 ns), with 311,627 um2 of cells: 53.97% of
  the core with the SRAMs, 413 um2 inside the band. The flow's final report
  gives hold +0.057 ns at ``window[93]``, since it counts the input budgets
  from the tree step's mean arrival; sign-off read that endpoint at +0.0619
  ns in K13b. K13c is the flow of commit 745c392, but for comments.

Where the cells went
--------------------

By instance name in the final databases (the same counting as in record
``lane-area-7``: every placed standard cell but fill, without the SRAMs):

.. list-table:: Cell area by origin, ``release-5`` against K13c (um2)
   :header-rows: 1

   * - Cells (name prefix)
     - ``release-5``
     - K13c
     - Change
   * - logic as synthesised, sized (no prefix)
     - 278,908
     - 279,136
     - +228
   * - placement's buffers and repair (``place``)
     - 13,154
     - 12,668
     - -486
   * - input and output buffers (``input``, ``output``)
     - 1,792
     - 1,792
     - 0
   * - clock tree: builder's buffers, leaves, dummy loads and delay buffers (``clkbuf``, ``clkbuf_leaf``, ``clkload``, ``delaybuf``)
     - 7,228
     - 4,891
     - -2,337
   * - clock tree: root, SRAM branches, port and band trees (``clkroot``, ``clkmacro``, ``clkport``, ``clkband``)
     - 304
     - 1,794
     - +1,490
   * - hold delay cells, tree step and final ECO (``hold``)
     - 9,030 (553 cells)
     - 1,468 (97 cells)
     - -7,562
   * - repair at global route and after routing (``rebuffer``, ``wire``, ``long_net``, ``sram_input``)
     - 5,038
     - 5,235
     - +197
   * - antenna diodes (``ANTENNA``)
     - 621
     - 762
     - +141
   * - spares and their ties (``spare``)
     - 3,877
     - 3,877
     - 0
   * - all
     - 319,955
     - 311,627
     - -8,328

The rows add to within 4 um2 of the totals, from rounding each row. Of
K13c's 97 hold cells, 33 came from the tree step's repair and 64 from the
final stage's three rounds (50, 13 and 1).

What stays open
---------------

- The release 1.2 limit of 305,700 um2 is still missed, by about 6,000 um2.
  The lane is now inside the specification's band (at most 54% of its core
  with the SRAMs).
- At global route the flow reads the builder's tree about 0.6 ns late, from
  the root net's route round the lowest SRAM row, and the repair there spends
  area on paths that the routed wires may not miss: 5,697 um2 from the
  tree step to global route in K13, 3,961 of them in ``wire`` and
  ``rebuffer`` cells (2,466 and 1,495) and 283 in diodes. A root net
  buffered along its route, or global routing that takes it over the row as
  the detailed router does, was not tried.
- K13b's first two hold rounds put 35 of their 63 delay cells in front of
  SRAM data inputs (26 of 50 and 9 of 13). Whether the port registers' earlier
  clock, 0.2 ns ahead of the mean where the tree had them after it, is their
  cause was not traced.
