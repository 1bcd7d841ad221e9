lane-area-11: the lane with a diode beside each SRAM input
==========================================================

Run ``release-10`` put an ``sg13g2_antennanp`` beside each of the lane's 868
driven SRAM inputs (4,725 um2). The lane then took 317,135 um2 of cells,
54.40% of its core with the SRAMs, and signed off at +0.06945 ns of setup,
against release-9's 311,277 um2, 53.94% and +0.231594 ns. This record gives
the attempts that followed and the one that main takes (commit 4058a94).

Every attempt ran at the flow's 6 threads in a scratch worktree with a build
folder of its own. Figures are the flow's own reports unless a sign-off run
is named. No attempt here was signed off in full.

Where release-10's area went
----------------------------

``scripts/area_breakdown.py`` on release-10's build, against release-9's
record:

.. list-table:: Lane cells by stage (um2)
   :header-rows: 1

   * - Stage
     - ``release-9``
     - ``release-10``
   * - after the clock tree step
     - 303,050
     - 303,050
   * - after global route
     - 307,544
     - 313,338
   * - after the route stage
     - 310,279
     - 316,121
   * - final
     - 311,277
     - 317,135

Of the 5,794 um2 more at global route, 4,725 are the SRAM input diodes. The
repair at global route found 70 fanout violations and split those nets with
137 ``fanout`` buffers (994 um2), all but a few on the nets that drive eight
``A_BM`` or ``A_BIST_DIN`` pins, which their diodes made sixteen loads. The
net ``bist_value_stage[1]`` alone drives all 256 ``A_BIST_DIN`` pins: its
tree held 112 buffers in release-10's final netlist. Sign-off counts fanout
with antenna diodes aside (its ``electrical`` check notes it).

The other large items are structural: 14,566 um2 of buffers added at global
placement, mostly fanout trees (``scan_en`` alone has 1,958 loads and 318 buffers under
the kit's fanout limit of 8), 5,191 um2 of clock tree, 3,799 um2 of spares,
and 4,000 to 5,000 um2 of wire buffers and sizing at global route on nets
that the banks make long.

Attempts
--------

A: diodes out of the fanout count
  The flow reads copies of the cell Liberty in which the diode's input has a
  fanout load of 0. From release-10's clock tree database, global route
  only: 312,599 um2 against 313,338 (-739), no ``fanout`` buffers, and 120
  ``wire`` buffers against 104, since the nets that are no longer split are
  longer. Kept.

B: the root's path round bank I0 buffered
  At global route the lane's root net (root buffer at the south edge, the
  tree's two top buffers in band A) was routed round bank I0 with 0.338 pF
  and 3.3 kOhm against the routed 0.151 pF and 1.3 kOhm (nominal), and
  ``clkbuf_regs_0_clk`` read 0.912 ns there against 0.284 ns routed. One
  ``sg13g2_buf_16`` past the bank's north-east corner (from release-10's
  placement, with and without A) failed global route with 3 overflows over
  the bank (``GRT-0116``). Two, east along the port band and then north
  past the corner, routed: the registers' mean arrival rose from 2.11 to
  2.43 ns, the clock tree step took 303,672 um2 (47 hold cells against 26,
  and longer trunks), and global route 314,377 um2, 1,039 more than
  release-10. Its repair still started at -1.440 ns: the misread was not the
  root net's alone, but long nets round the banks, such as an ``xor2_1``
  driving 0.150 pF at 1.9 ns of slew. The whole lane at the outline of RTL
  freeze read -0.517 ns as routed (release-10: -0.413) and was stopped
  there. At the grown outline (C) global route failed (``GRT-0232``) at the
  bank's corner, where the two buffers and their non-default wires stand.
  Not kept.

C: A at an outline grown within the die-area goals
  The 4,725 um2 of diodes cannot be recovered elsewhere without removing
  function, so the frozen outline grows by 8 sites and 2 rows (lane die
  942.72 x 1,379.70 um, top 3,920.64 x 1,961.82 um; Specification, section
  RTL freeze). The lane from synthesis: 317,805 um2, 53.93% of its
  1,280,371 um2 core with the SRAMs, setup +0.170 ns after the final stage's
  setup round. The new placement gave back A's gain: 670 um2 of hold cells
  at the tree (425 in release-10), 1,085 um2 of sizing at global route (798)
  and 1,179 um2 of hold cells at the final stage (904).

D: C with the south band 0.15 ns early
  In release-10, 19 of the 20 worst setup endpoints start at the window's
  fraction (``low_fraction``) in the band south of the lowest SRAM row and
  end at taps across the banks, while every path into that band had 0.75
  ns of setup to spare and its worst hold was +0.07 ns. The band's 238
  registers hang 0.15 ns ahead of the mean (``SOUTH_BAND_LEAD``): 8
  buffers in their trunk against 9. Setup as routed -0.307 ns (C: -0.466),
  +0.183 ns after the final stage, 316,899 um2. A sign-off run of its
  ``slack``, ``electrical`` and ``clocks`` checks (workload, not recorded)
  read setup +0.18312 ns and hold +0.060033 ns, and failed ``clocks``:

  ::

      fail port_skew/func/slow_1p08V_125C/clk: 0.53852 ns (at most 0.5), word_q0[28]$_DFF_P_/CLK at 2.578, mean 2.039; 2 of 266 port registers over

  C and D gave the route stage's far clock groups an ``sg13g2_buf_4`` in
  place of the ``sg13g2_buf_8`` (290 um2 less). Bank Q0's read-data
  registers hang on such a group at the end of the read gate's branch, and
  the smaller buffer took 0.233 ns there. Main keeps ``sg13g2_buf_8``.

E: D's route stage with the setup round at 0.3 ns
  D's setup round sized to 0.2 ns and read +0.206 ns estimated, +0.187 ns
  once the sized nets were routed again. The same final stage at 0.3 ns read
  +0.306 ns estimated and +0.271 ns routed, +0.269 ns after the hold rounds,
  at 316,950 um2. Kept.

.. list-table:: Lane cells by stage (um2)
   :header-rows: 1

   * - Stage
     - C
     - D
     - E
   * - after the clock tree step (hold cells)
     - 303,299 (670)
     - 302,976 (392)
     - 302,976 (392)
   * - after global route (diodes)
     - 313,942 (5,084)
     - 313,577 (4,959)
     - 313,577 (4,959)
   * - after the route stage
     - 316,513
     - 315,330
     - 315,330
   * - final (hold cells of the final stage)
     - 317,805 (1,179)
     - 316,899 (1,439)
     - 316,950 (1,453)

What main takes
---------------

Commit 4058a94 takes A, C, D and E, with the far clock buffers at
``sg13g2_buf_8``. The lane's cell-area limit is missed further than before:
about 317,000 um2 against 311,627 um2 (release-6's figure) and 305,700 um2
(the limit). The utilization band is met by the grown outline, not by
recovering area. Run ``release-11`` gives the signed-off figures.

Not tried: a scan-enable tree with fewer buffers than the resizer builds
(318 for 1,958 loads, about 280 at the fanout limit), and a placement that
keeps a tap's logic beside its band (the worst path of release-10 ended on
a 0.121 pF wire into band B).
