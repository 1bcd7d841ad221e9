release-10: antenna diodes beside the SRAMs' inputs, both levels laid out again
================================================================================

Run ``release-10`` built both levels of commit 1686be8 from an empty build
folder on a new machine, with ``make filter_lane-cts``, ``make
filter_lane-grt``, ``make filter_lane-route`` and then ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in main's build folder, and signed both
off with ``--record``. The RTL is that of run ``release-9``. The change puts
an antenna diode beside each SRAM input at both levels, and adds ``make
strict-antenna``, which runs the kit's antenna deck in the stricter form
that the sign-off command's notes give on both levels' GDS.

The change
----------

A stricter form of the kit's antenna deck found, on the lane of run
``release-9``, a net into bank q1 at a cumulative ratio of 240 on Metal4
against the limit of 200, with the metal and gates inside the SRAM counted.
The kit's deck, which sign-off runs, passes it: it counts a net's diffusion
as protecting its gates on every layer, while the diffusion protects them
only once metal of the layer being etched, or of a lower one, joins them.
The flow's ``check_antennas`` does not see the metal inside the SRAM.

Before global route each level now places an ``sg13g2_antennanp`` beside each
SRAM input whose net has a driver other than a tie cell, just outside the
SRAM on the pin's edge, and legalizes it with detailed placement
(``flow/lib/diodes.tcl``). Each SRAM takes 217 diodes; its ``A_BIST_BM`` and
``A_DLY`` inputs (65 pins) are held by tie cells that stand among their pins,
and are left out. At the top the diodes go in with those beside the gates
that the lanes drive, while the keep-outs under the lanes are in place.

``make strict-antenna`` writes the stricter deck into its output folder at
run time from the kit's file, runs it with KLayout on each level's final
GDS, fails on a net over a ratio of 220 and lists a net between 200 and 220,
which the notes let stand (Implementation, section Strict antenna check).
Its test fails it on a gate with a long wire and on one whose diode only
Metal3 joins, and runs in CI.

The lane
--------

The clock tree step gave release-9's cells again (303,050 um2, setup +0.159
ns at its estimate). At global route::

    Antennas: 868 diodes beside the SRAMs' inputs, 260 inputs held by tie cells left out
    average displacement        0.4 u
    max displacement           23.5 u
    Timing 5_1_grt: setup WNS -0.264 ns, TNS -0.568 ns, hold slow -0.347 ns, hold fast -0.368 ns

A probe that compared the clock tree step's database with global route's
found 349 cells moved by the legalization, 25 of them by more than 5 um.
The flow's antenna repair after global route then added 64 diodes, and the
route stage and the final stage 25 more. The route stage read setup -0.413
ns as routed; its repair buffered 9 nets over a slew or capacitance limit,
32 groups of clock pins and 33 of the 38 loaded nets on its list, sized up
54 cells and routed 253 nets again, and its SRAM-input round buffered 9
nets. The final stage's setup round sized cells from +0.053 ns to an
estimated +0.084 ns, and its hold rounds listed 50, 8 and 4 endpoints::

    Routed timing, final, budgets from the routed mean arrival: setup WNS 0.090 ns, TNS 0.000 ns, hold slow 0.167 ns, hold fast 0.047 ns
    Area 6_final: cells 317135 um2, macros 372722 um2, core 1268077 um2, utilization 54.4%

(the timing line is the second hold round's; sign-off reads the layout after
the third). Sign-off with ``--record`` ended ``SIGNOFF PASS
filter_lane-workload: 30 passed``, and the same in ``virus`` and
``virus_half``.

.. list-table:: ``filter_lane`` in ``release-10``
   :header-rows: 1

   * - Figure
     - ``release-9``
     - ``release-10``
   * - cells (um2), spares included
     - 311,277
     - 317,135: 868 SRAM input diodes 4,725, the repair's 89 diodes 484
   * - utilization with the SRAMs (specification: 53% +/- 1)
     - 53.94%
     - 54.40%
   * - stages: clock tree, global route, route, final (um2)
     - 303,050, 307,544, 310,279, 311,277
     - 303,050, 313,338, 316,121, 317,135
   * - final stage's hold rounds (endpoints)
     - 54, 7, 0
     - 50, 8, 4
   * - setup, slow corner (sign-off)
     - +0.231594 ns
     - +0.06945 ns
   * - hold, fast corner (sign-off)
     - +0.060467 ns
     - +0.060847 ns
   * - power, workload / virus / virus at 0.5 (mW)
     - 35.550 / 64.181 / 55.237
     - 35.619 / 64.293 / 55.371
   * - worst SRAM input slew, slow corner (sign-off)
     - 0.5304 ns, ``u_bank_i0`` ``A_DIN[43]``
     - 0.5308 ns, ``u_bank_q1`` ``A_DIN[20]``
   * - static drop at the virus (sign-off)
     - 0.263%
     - 0.272%
   * - spares
     - 39 gate and 3 full clusters, 3,799 um2
     - the same

The stages' cell area comes from ``scripts/area_breakdown.py`` and the diode
counts from a probe of the final database.

The setup margin fell to +0.06945 ns, under release 1.1's +0.181 ns that
release 1.2 is to keep. The worst path is the one of records ``release-7``
and ``lane-area-10``::

    low_fraction[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)                 2.207   (the band's own tree)
    long_net_buffer_458448/X (sg13g2_buf_16)       0.181 pF  0.131  3.004
    place7539/X (sg13g2_buf_16)                    0.231 pF  0.281  3.285
    place7537/X (sg13g2_buf_16)                    0.012 pF  0.286  3.571
    ... 26 gates of the tap's arithmetic ...
    u_band_b.g_tap[0].u_tap_i.interpolated[14]$_DFF_P_/D                 8.485
    capture clock 1.623 ns on the tree builder's tree; slack 0.069 ns

Of the eight cells of this path that the clock tree step placed and the
probe read, two moved, by 1.0 and 3.4 um; the clock tree is release-9's. The
loss therefore lies in the routes and their repair, which the diodes'
stubs and the cells moved beside the SRAMs changed. Release-9's routes are
not on this machine, so the two were not compared. ``signoff/pending`` lists
the margin (lane-setup-margin), the utilization over the band
(lane-utilization) and the cell area (lane-cell-area).

Strict antenna check
--------------------

``python3 scripts/strict_antenna.py`` ran on this build's GDS at 3 threads
beside the sign-off runs (8 minutes for the lane, 19 for the top), before
the check named the report's cell in its lines, and then in ``make
signoff``'s own checks (below), with the same nets.

.. list-table::
   :header-rows: 1

   * - GDS
     - nets over 200 (``Ant.b``, cumulative metal)
     - over 220
   * - release-9's lane (record ``release-9``)
     - 1, 238.2
     - 1
   * - release-10's lane
     - 1: 202.297 (14.67 on Metal2, 186.73 on Metal3), two gates inside
       bank i1 at (255.0, 1003.0 to 1005.6) of the lane
     - 0
   * - release-10's top, lanes included
     - the lane's net once, in the lane's cell, and 1 of the top's own:
       200.478 (74.12 on Metal2, 124.51 on Metal3, 1.17 on Metal4) at the
       input of ``place13613`` (``sg13g2_buf_2``) on
       ``u_symbol_path.u_timing.win_sym[116]``
     - 0

The lane's net lies inside bank i1; the nearest input pins along the SRAM's
edge are ``A_DIN[22]`` (net ``net6852``, which also feeds the same pin of two
other banks) and ``A_BIST_DIN[22]``, each with a diode of its own beside it.
The ratios, Metal2 and Metal3 counted and nothing above, mean that no
diffusion joins these gates below Metal4, so the diode beside the pin is
joined to them only through Metal4 or above. The net's routes were not
read. A diode beside a pin therefore bounds the ratio only where the router
joins the two below the pin's wire. Sign-off does not judge these nets, and
the kit's deck passes them.

The top
-------

The top was built on that lane's views by ``make signoff``, from its
synthesis. At global route it placed 133 diodes beside the gates that the
lanes drive and 868 beside the pattern SRAMs' inputs (217 for each SRAM, 260
tied inputs left out) in one legalization, which moved cells by 0.7 um on
average and by at most 117.1 um, then 928 beside the lanes' inputs in the
freed rows; its final database holds 71 more from the flow's antenna
repair, 2,000 diodes in all (10,886 um2)::

    Timing 5_1_grt: setup WNS -0.186 ns, TNS -2.934 ns, hold slow 0.130 ns, hold fast -0.042 ns
    Routed timing, as routed: setup WNS 0.005 ns, TNS 0.000 ns, hold slow -0.003 ns, hold fast 0.015 ns
    Area 6_final: cells 402309 um2, macros 5525821 um2, core 7281205 um2, utilization 81.4%

The final stage's hold rounds listed 14 and 0 endpoints. Sign-off with
``--record`` ended ``SIGNOFF PASS delphinus_mod-workload: 31 passed``, and
the same in ``virus`` and ``virus_half``.

.. list-table:: ``delphinus_mod`` in ``release-10``
   :header-rows: 1

   * - Figure
     - ``release-9``
     - ``release-10``
   * - cells (um2)
     - 397,958
     - 402,309
   * - setup, slow corner (sign-off)
     - +0.119907 ns
     - +0.102248 ns
   * - hold, fast corner (sign-off)
     - +0.062238 ns
     - +0.064612 ns
   * - power, workload / virus / virus at 0.5 (mW)
     - 204.047 / 341.869 / 309.797
     - 204.190 / 342.255 / 310.111
   * - static drop at the virus (sign-off)
     - 0.370%
     - 0.361%
   * - timed and excepted endpoints
     - 26,292 and 4,240
     - 26,292 and 4,240
   * - worst SRAM input slew, slow corner (sign-off)
     - 0.5283 ns, ``u_sram1`` ``A_DIN[34]``
     - 0.5333 ns, ``u_sram1`` ``A_DIN[47]``
   * - spares
     - 50 gate and 4 full clusters, 4,910 um2
     - 48 gate and 4 full clusters, 4,754 um2

The top's worst setup path at sign-off runs from
``u_symbol_path.u_reader.shift_first_data[1]`` to
``u_symbol_path.u_reader.code_first[0]``, inside the pattern reader
(sign-off's item; the path's cells were not read). The top's setup margin,
+0.102248 ns, is under release 1.1's +0.294 ns; the top's margins are not a
target of this release. Its cells grew by 4,351 um2, less than the 4,725 um2
of the SRAM input diodes.

Own checks
----------

From the same command, on this build:

- ``make scan-sim`` PASS at both levels (lane: 4 chains, 1,955 flops,
  longest 489; top: 21 chains, 10,276 flops, longest 594).
- ``make xcheck``, ``make reset-check`` (three rules at both levels) and
  ``make mbist-sim`` (March C- over 20 SRAMs in 2,578 cycles) PASS.
- ``make flat-timing`` PASS: slow corner setup +0.070 ns, hold +0.149 ns;
  fast corner hold +0.061 ns.
- ``make ir-sum`` PASS: 0.779% of VDD and 0.714% of VSS at 1.25 times the
  virus.
- ``make sram-share`` FAIL on its ``tool:`` row only: the pattern SRAMs read
  at half the edges show 24.95 to 25.03 pJ a read, as in every run before,
  and the top's reports miss 6.562 mW in the workload, 3.292 mW in the virus
  and 3.281 mW in virus_half.
- ``make strict-antenna``: its lane run was stopped, since the check as
  committed in c780448 passed KLayout relative paths, under which the report
  goes to another folder (the CI trial of c780448 had failed its test so);
  with the fix (commit e95b6d8) its top run ended PASS with the lane's net once and the top's at 200.478
  (17 minutes at 8 threads), and the lane's
  recipe, run again alone by ``python3 scripts/strict_antenna.py`` at 6
  threads, ended PASS with the lane's net at 202.297.
- ``make floorplan-check``: the lane FAIL on its utilization alone, 54.4%
  against 53% +/- 1, its five other checks passing; the top PASS, all seven
  checks, with 232 diodes for the 232 inputs in the row under each lane's
  pins and no other cell there.

The command therefore ended with an error, from ``make sram-share``, the
stopped lane run of ``make strict-antenna`` and the lane's utilization.

Spare trial
-----------

``make spare-trial-signoff THREADS=2``, on this lane's final database while
the top was built and signed off, chose net ``net6565``, 722.9 um from
``place6566/X`` to ``_32449_/B1``, and the spare buffer ``spare_g27_buf``
(no detour)::

    Spare trial: setup slack at _32449_/B1 before: 2.086 ns
    Spare trial: 0 nets over the antenna rule after routing
    Spare trial: 0 cells new, moved or changed
    Spare trial: setup slack at _32449_/B1 after: 1.824 ns (2.086 ns before)

Sign-off of the trial ended ``SIGNOFF PARTIAL filter_lane-spare-trial (not
signed off): 9 passed``: frozen (7 of 7 items, 0 cells added, removed,
resized or moved, 7 nets rerouted), placement, equiv, antenna, routing, lvs,
drc (3 of 3, 2,749 s at one job), electrical and slack (setup +0.090225 ns,
hold +0.060686 ns). The other checks were not run on the trial.

Not run
-------

A second clean build at another ``THREADS``, and the ``--release`` runs. The
build was main's, started empty on a new machine. The cells of the top's
worst setup path were not read, and the lane's routes were not compared
with release-9's.
