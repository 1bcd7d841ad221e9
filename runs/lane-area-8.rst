lane-area-8: hold repaired on the routed wires of the lane
==========================================================

Record ``lane-area-7`` ended with attempt G: no hold repair at global route
saved 4,585 um2, but the final stage's hold ECO left three ``interpolated``
``D`` inputs of ``u_band_a.g_tap[1].u_tap_i`` under its margin, since its one
delay cell (``sg13g2_dlygate4sd3_1``) needed 1.5 ns of setup slack and those
inputs had 1.19 to 1.34 ns. This record gives two more attempts built on G.
Neither is part of the flow. Each change is committed as a patch for
``git apply`` on commit 5d2b031 (the files named below).

Both attempts ran in build folders of their own at the flow's 6 threads,
started from copies of earlier stages, and were judged by the flow's own
reports (``Timing`` and ``Area`` lines of the final stage, and the hold check's
and ECO's logs). No sign-off run was made on either.

H1: a delay cell sized to the shortfall, in two rounds
------------------------------------------------------

Change (``runs/lane-area-8-attempt-h1.patch``, on top of G's change):

- The hold check (``flow/lib/hold_check.tcl``) gives each endpoint under the
  margin the smallest of ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``
  and ``sg13g2_dlygate4sd3_1`` that covers its shortfall (0.07, 0.11 and 0.25
  ns at the fast corner), when its setup slack is at least 0.8, 1.0 or 1.5 ns.
  The list it writes names the cell, and the ECO (``flow/lib/hold_eco.tcl``)
  inserts that cell.
- The lane's margin is 0.06 ns, so that the routed lane keeps release 1.1's
  hold margin (+0.058 ns at sign-off); the top's stays 0.02 ns.
- The final stage runs the check and the ECO twice (``Makefile``, each log
  numbered by its place in the list), so that the second round finds an
  endpoint that the first round's cell did not cover. The ECO numbers its new
  cells after those of an earlier round.

Run: attempt G's build folder, whose stages up to the route stage were kept,
with the final stage run again (``make filter_lane-final THREADS=6``).

.. list-table:: Attempt H1, the final stage (flow's final report)
   :header-rows: 1

   * - Figure
     - G (``lane-area-7``)
     - H1
   * - Endpoints repaired by the ECO
     - 9 (3 left with too little setup)
     - 33 in round 1, 3 in round 2, none left
   * - Delay cells added
     - 9 ``sg13g2_dlygate4sd3_1``
     - 26 ``sd1``, 4 ``sd2``, 6 ``sd3``
   * - Hold, fast / slow corner
     - -0.048 ns / not read
     - +0.060 / +0.103 ns
   * - Setup, slow corner
     - +0.143 ns
     - +0.141 ns
   * - Cell area
     - 315,370 um2 (54.3%)
     - 315,756 um2 (54.3%)

A first form of H1, with one round and only ``sd1`` (taken to cover 0.10
ns) and ``sd3``, ran the final stage once before this one: it listed the
same endpoints but left ``interpolated[14]`` and ``interpolated[12]`` ``D``
(shortfalls of 0.110 and 0.1098 ns, so ``sd3``, for which their 1.22 and
1.34 ns of setup were too little), and ended at hold -0.049 ns fast, -0.006
ns slow, setup +0.143 ns and 315,684 um2. Its ``sd1`` on
``interpolated[10]`` ``D`` measured the cell's real gain, and the table and
the second round above followed from it.

In the final form, the first round covered the three inputs that G left (hold -0.050 and -0.0498
ns at 1.22 and 1.34 ns of setup, ``sd2``; ``interpolated[10]`` ``D`` at -0.031
ns, ``sd1``). A ``sd1`` cell gave about +0.09 ns at the fast corner there
(``interpolated[10]`` ``D`` went from -0.031 to +0.058 ns), less than the
Liberty's 0.15 ns at 0.1 ns of transition, so the table above uses 0.07 ns
for it. Most of the 33 endpoints of round 1 lay between +0.02 and +0.06 ns,
so the higher margin costs about 390 um2 against G. Hold is met with
release 1.1's margin, but the area is 10,056 um2 over the limit of 305,700
um2 and over the specification's 54%, and setup is 0.04 ns under release
1.1's +0.181 ns. Not kept.

H2: no hold repair before routing at all
----------------------------------------

Change (``runs/lane-area-8-attempt-h2.patch``, H1's change and):

- The repair after the clock tree (``flow/lib/post_cts.tcl``) repairs setup
  only when ``CTS_SETUP_ONLY`` is set, as the lane's ``backend.mk`` then
  does. In ``lane-area-7``'s base that step added 268 hold cells (4,409 um2)
  for the flow's hold margin of 0.1 ns.
- The route stage's setup repair on the routed wires
  (``flow/lib/post_detail_route.tcl``) works to 0.25 ns in the lane, in place
  of 0.1 ns, to keep release 1.1's setup margin.

Run: a copy of run ``release-5``'s lane (the flow of commit 14ea59b, equal
to main's up to placement), from the clock tree step on.

.. list-table:: Attempt H2 by stage (flow's reports; cell area without fill)
   :header-rows: 1

   * - Stage
     - ``release-5``
     - H2
   * - clock tree step: setup / hold fast, cell area
     - +0.300 / hold repaired to the margin; 307,388 um2
     - +0.300 / -0.017 ns (no hold repair); 302,979 um2
   * - global route step: setup / hold fast, cell area
     - -0.187 ns after repair; 318,607 um2
     - -0.097 / -0.229 ns; 308,484 um2
   * - as routed, before the route stage's repair
     - setup -0.044, hold +0.060 ns (``lane-area-7``, attempt D's base)
     - setup -0.220, TNS -0.349, hold fast -0.116 ns
   * - route stage's repair
     - 15 nets over a limit, 20 clock nets, 4 loaded nets (``release-5``'s
       route log)
     - 26 nets over a slew or capacitance limit, 20 clock nets over 0.14
       ns, 3 loaded nets within 0.25 ns of a setup miss, 2 cells sized up;
       105 nets routed again

The as-routed setup miss lay on three endpoints only, all in
``u_band_a.g_tap[2].u_tap_i`` (``partial_high[16]`` to ``[18]``, -0.014 to
-0.220 ns; every other endpoint had +0.22 ns or more). A probe session
(``5_1_grt.odb`` with the route stage's own slow extraction; not committed)
showed the worst path: ``symbol_aligned[6]`` drives ``place7174``
(``sg13g2_buf_1``) into 0.143 pF at a transition of 0.906 ns, and
``_17457_`` (``sg13g2_a21oi_1``) drives 0.139 pF at 1.782 ns, 1.42 ns of delay
in one gate. Two weak cells drive long routed wires, the case that the route
stage's repair buffers at their drivers.

The route stage ended after about four and a half hours, against about 40
minutes for a whole lane build in ``release-5``: its repair rounds (the
first reroute, three antenna rounds, the SRAM-input round and its antenna
rounds) each ran the router to its 64th iteration with a few violations
left at one place, over the SRAMs ``u_bank_q0`` and ``u_bank_i1`` (x 371 to
385 um, y 840 to 1,009 um, on Metal5 and TopMetal1, which carry the wires
that cross the banks). It wrote ``5_route.odb`` with 10 violations left (8
shorts, 2 spacing). At that point:

.. list-table:: Attempt H2 after the route stage (final stage's hold check)
   :header-rows: 1

   * - Figure
     - H2
   * - cell area after the route stage
     - 310,141 um2
   * - setup, slow corner, routed
     - +0.364 ns, after the route stage's repair to 0.25 ns (3 loaded
       nets buffered at their drivers, 2 cells sized up), from -0.220 ns as
       routed
   * - hold, routed, budgets from the routed mean arrival
     - -0.090 ns fast, -0.202 ns slow
   * - endpoints under the 0.06 ns margin
     - 261, all with setup to spare: 82 ``sd1``, 133 ``sd2``, 46 ``sd3``,
       about 3,870 um2

So H2 comes to about 314,000 um2 (54.2%) once its hold is repaired on the
routed wires: one delay cell for each endpoint costs nearly what the tree
step's hold repair did (4,409 um2), which shares a cell among the endpoints
behind it. It is over the limit and over the specification's 54%, and its
route is not clean. Not kept.

The final stage ran one round of the check and the ECO, not two: the
probe's ``make`` had read the ``Makefile`` before the second round was
added to the patch. It put the 261 delay cells in (``Hold ECO: sg13g2_...``
lines, 261) and stopped with the ECO's own error, ``Hold ECO: the router
left 2 violations (reports/hold_eco_drc.rpt)``: two shorts on TopMetal1 at
the same place over the SRAMs (x 371 to 376 um, y 939 to 1,009 um). So H2
has no final figures, and no final database.

H3: setup at global route repaired only beyond its offset
---------------------------------------------------------

Change (``runs/lane-area-8-attempt-h3.patch``, H2's change and): the lane
sets ``SETUP_SLACK_MARGIN`` to -0.3 ns, which only the setup repair at global
route reads (the repair after the tree gives its own 0.3 ns, and the route
stage its own 0.25 ns). Global route reads setup about 0.5 ns worse than the
routes in ``lane-area-6``; attempt B tried the same margin with the flow's
hold repair still in. Run: a copy of H2's stages up to placement, from the
clock tree step on (that step repeated H2's: 302,979 um2, setup +0.300 ns).

.. list-table:: Attempt H3 against H2 (flow's reports)
   :header-rows: 1

   * - Figure
     - H2
     - H3
   * - global route step: setup WNS / TNS
     - -0.097 / -0.480 ns
     - -0.352 / -10.860 ns
   * - cell area after global route
     - 308,484 um2
     - 306,857 um2
   * - as routed, before the route stage's repair: setup WNS / TNS
     - -0.220 / -0.349 ns
     - -0.232 / -0.291 ns
   * - route stage's repair
     - 3 loaded nets buffered, 2 cells sized up, 105 nets routed again
     - 19 loaded nets buffered, 35 cells sized up, 207 nets routed again

The routed wires bear out the offset: 1,627 um2 less repair at global route
left setup on the routed wires about where H2 had it (WNS -0.232 against
-0.220 ns, TNS -0.291 against -0.349 ns). H3's first reroute after its repair then ran into the router's
64th iteration with violations left, as H2's had; its first antenna round's
reroute had reached the 39th iteration with 8 violations when it was
stopped, after about 70 minutes in the route stage, so that the records
could land. H3 has no final figures.

Correction to ``lane-area-7``
-----------------------------

Record ``lane-area-7`` (section What limits it) put the lane at about
311,500 um2 before any hold cell or repair after placement, by adding scan,
the fanout trees, the tie cells, the spares and the clock tree to the
synthesised logic. That sum left out the logic and buffers that the
floorplan stage removes (-9,099 um2 in its own table) and counted the
placer's buffers at an estimate. The stages themselves give 302,979 um2
after the clock tree step without its hold cells (307,388 less their 4,409),
and H2, which adds none there, measured the same 302,979 um2. The limit of
305,700 um2 thus leaves 2,721 um2 for the repairs at global route and after routing and for hold,
where ``release-5`` spends 16,976 um2 and H2 5,505 at global route
alone. The statement that the limit cannot be met by the flow's settings
does not follow from these figures; it is withdrawn.

What follows
------------

- Hold: the routed lane needs few delay cells when the tree step's hold
  repair is kept and only global route's is left out (G and H1: 12 endpoints under 0.02 ns,
  36 cells for a margin of 0.06 ns), and 261 when nothing is repaired before
  routing (H2). One cell for each endpoint then costs about as much as the
  tree step's repair, which shares a cell among the endpoints behind it. The
  hold cells that global route adds in ``release-5`` (4,605 um2) answer its
  clock estimate, not the routed layout (attempts D, G and H1).
- Setup at global route: repairing only beyond the global route's offset
  saved 1,627 um2 with about the same setup on the routed wires (H3: WNS
  -0.232 against -0.220 ns, TNS -0.291 against -0.349 ns).
- Next to try, from these: the tree step's hold repair at a margin between
  0 and ``release-5``'s 0.1 ns, no hold repair at global route, setup there
  only beyond -0.3 ns, and hold on the routed wires by H1's sized cells.
  From the figures above (H3's 306,857 um2 after global route with no hold
  cell, 0 to 4,409 um2 for the tree step's hold repair, H2's 1,657 um2 for
  the route stage, and 530 to 3,870 um2 of delay cells as in H1 and H2)
  that lands between about 309,000 and 313,300 um2: around the
  specification's 54% (312,040 um2), and over 305,700. This is an estimate
  from separate runs, not a run.
- Routing: the repair rounds of H2 and H3 on the routed wires converged
  slowly, with the router's last violations at one place over two SRAMs,
  and H2's route stage ended with 10 of them. ``release-5``'s route stage
  did not. The cause was not traced, and any next attempt must route clean
  before its area counts.
