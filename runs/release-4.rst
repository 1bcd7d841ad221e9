release-4: both levels with spares, the SRAM inputs judged after every antenna round, and the spare trial
=========================================================================================================

Run ``release-4`` built both levels with the flow of release 1.2 on main and
signed them off with ``--record``. It is the candidate of release 1.2, which
is not released: the lane's cells miss the release's limit (record
``lane-area-7``) and its margins are smaller than release 1.1's.

Builds
------

All in one build folder on a new machine, each level's flow at its fixed
thread count (``NUM_CORES``: lane 6, top 12):

- ``make filter_lane-final filter_lane-routed-picture filter_lane-views
  THREADS=8`` at commit 05a6b06 and its successors, the route stage again
  with the SRAM-input repair (commit 0ed6421), and from global placement on
  again at commit d9f6e58, whose only change to the flow names the spare tie
  nets apart from their tie cells. The first sign-off run of the lane stopped
  in its equivalence check, since Yosys refuses a cell and a net of one name
  (``spare_f0_tiehi0``). The lane's layout did not change with the names: its
  final report gave the same figures.
- ``make delphinus_mod-final delphinus_mod-routed-picture
  delphinus_mod-spares-picture delphinus_mod-views THREADS=12`` at d9f6e58,
  on the lane's views above. It began at 21:21 UTC and reached its views at
  22:32.

Lane
----

.. list-table:: ``filter_lane`` in ``release-4``
   :header-rows: 1

   * - Figure
     - Release 1.1 (``lane-area-6``)
     - ``release-4``
   * - cells (um2), utilization of the core with the SRAMs
     - 311,935, 53.99%
     - 319,955, 54.62%, spares 3,877 um2 included
   * - setup, slow corner (sign-off)
     - +0.181 ns
     - +0.1145 ns
   * - hold, fast corner (sign-off)
     - +0.058 ns
     - +0.0276 ns
   * - worst SRAM input, slow corner (sign-off)
     - not given by release 1.1's records
     - 0.5299 ns, ``u_bank_q1`` ``A_DIN[32]``, against 0.5952 (11% to spare)
   * - power, workload / virus / virus at 0.5 (mW)
     - 36.0 / 64.8 / 55.5
     - 36.14 / 65.19 / 55.75
   * - static drop at the virus, VSS / VDD, against 0.4%
     - 0.31% / 0.29%
     - 0.306% / 0.278%
   * - timed endpoints
     -
     - 14,547

The route stage's repair of the SRAM inputs, judged after the shared
antenna rounds, buffered 4 nets in its first round (the worst,
``u_bank_i1`` ``A_ADDR[7]``, at 0.5725 ns in the flow's extraction), and its
second round found none over nine tenths of 0.5952 ns (worst 0.5299 ns). The
final stage's hold check listed one endpoint under 0.02 ns
(``u_band_b.g_tap[1].u_tap_i.interpolated[10]`` ``SCD``, 0.0167 ns), and its
hold repair put one delay cell in front of it.

``make signoff-runs SIGNOFF_LEVELS=filter_lane THREADS=4
SIGNOFF_FLAGS=--record`` ended ``SIGNOFF PASS filter_lane-...: 30 passed;
not applicable: frozen, rebuilt, levels, record`` for the workload, the virus
and the virus at rate 0.5, and wrote their figures to ``runs/signoff.csv``.
The same command with ``SIGNOFF_FLAGS=--release`` on the same build then
ended ``SIGNOFF PASS filter_lane-...: 31 passed; not applicable: frozen,
rebuilt, levels`` in all three variants, its record check within the bands of
the figures just written.
The equivalence check proved the netlist with the spares equal to the
synthesised one (6 of 6 items), and the structure check found no unlisted
constant output, unread input or undriven net. The electrical check's worst
pins::

    slew/func/slow_1p08V_125C | 0 pins over; worst u_bank_q1.u_macro/A_DIN[32] 0.5299 ns (at most 0.5952)
    capacitance/func/slow_1p08V_125C | 0 pins over; worst u_band_b.g_tap[1].u_tap_i.interpolated[10]$_DFF_P_/Q 286.9 fF (at most 300)

``make scan-sim-filter_lane`` on the final netlist: ``PASS filter_lane: 4 chains, 1954 flops, longest 490``, with ``accepted 6 spare flops on no chain`` and the reason printed.

The same layout at another thread count
---------------------------------------

A clone of main at d9f6e58 with an empty build folder ran ``make
filter_lane-final filter_lane-views THREADS=4``. Every stage stamp of the two
builds had the same input hash, and the final DEF without its header lines
(``VERSION``, ``DIVIDERCHAR``, ``BUSBITCHARS``, ``DESIGN``, ``UNITS``) and
the final netlist are equal by SHA-256 (``e1b1091d1861e522...`` and
``374a4f2da3e64cd8...``). So are the hand-off views: the LEF, the Liberty of
each corner and the netlist byte for byte, and the SPEF without its
``*DATE`` line. The GDS files differ, as their headers hold the time of
writing; they were not compared without it. The same clone then built the
top with ``make delphinus_mod-final THREADS=8`` (the top's flow at its fixed
12 threads, as in this run's build). It did not repeat the layout. Written
to DEF, its databases equal this run's through global placement, but after
placement repair (``3_4_place_resized``) one net, ``net16842``, lists its
pins in another order (``place12270`` ``A`` before
``lane_input_buffer_24416071`` ``A``), and from global route on the routes
differ: the route stage's first SRAM-input round found 12 nets with the worst
at 0.9545 ns, against 11 and 0.9524 ns in this run. The build was stopped
there. Both builds ran the flow at 12 threads, so the difference lies in
placement repair's order of connection from one run to the next, not in
``THREADS``; its cause inside the resizer was not found. The lane, whose
placement repair ran the same steps, repeated byte for byte.

Spare trial
-----------

``make spare-trial THREADS=4`` on the lane's final database chose net
``net6721``, 773.5 um from ``place6722/X`` to ``wire8215/A``, with 4.643 ns of
setup slack at the load, and the spare buffer ``spare_g35_buf`` on its path
(no detour). It freed the buffer's input from ``spare_g35_tielo0_net``, put
the buffer between the driver and the load, and routed the two nets again in
the same session::

    Spare trial: 0 nets over the antenna rule after routing
    Spare trial: 0 cells new, moved or changed
    Spare trial: setup slack at wire8215/A after: 4.414 ns (4.643 ns before)

No antenna diode was needed, so the change stayed in metal. The stock final
report and GDS steps followed. ``signoff run
signoff/filter_lane_spare_trial.toml --only
frozen,placement,routing,antenna,drc,lvs,equiv,slack,electrical -j 2``, the
command of ``make spare-trial-signoff`` without its rebuild of the trial, gave
``SIGNOFF PARTIAL filter_lane-spare-trial (not signed off): 9 passed``:

.. list-table:: Spare trial, sign-off
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - PASS, 7 of 7 items: ports, pins, pin order, outline, logic, clock tree
       and base layers unchanged; figures: 0 cells added, removed, resized
       or moved, 11 nets rerouted
   * - placement, routing, antenna
     - PASS (3, 6 and 1 items)
   * - drc
     - PASS, 3 of 3 items (1,376 s)
   * - lvs
     - PASS, 10 of 10 items
   * - equiv
     - PASS, 6 of 6 items, the netlist with the spare in the net proved equal
       to the synthesised one
   * - slack
     - PASS, 63 of 63 items; setup +0.11325 ns (the lane +0.11453), hold at
       the fast corner +0.02674 ns (the lane +0.02759)
   * - electrical
     - PASS, 28 of 28 items

The router rerouted 11 nets for a change of two: it moves neighbours to make
room, which the ``[frozen]`` table allows in metal. The spare ``sg13g2_buf_1``
drives about 390 um of wire here within every limit; a longer net or a more
loaded one would want a full cluster's stronger cells or two spares in
series. The other checks were not run on the trial.

Top
---

.. list-table:: ``delphinus_mod`` in ``release-4``
   :header-rows: 1

   * - Figure
     - Release 1.1 (``top-area-2``)
     - ``release-4``
   * - cells (um2), spares included
     - 385,164
     - 391,537, spares 5,066 um2
   * - setup, slow corner (sign-off)
     - +0.294 ns
     - +0.1968 ns
   * - hold, fast corner (sign-off)
     - +0.056 ns
     - +0.0511 ns
   * - worst SRAM input, slow corner (sign-off)
     - 0.5915 ns, ``u_sram1`` ``A_DIN[51]``
     - 0.5306 ns, ``u_sram1`` ``A_DIN[48]``, against 0.5952 (10.9% to
       spare)
   * - power of the block, workload / virus / virus at 0.5 (mW)
     - 204.8 / 343.0 / 309.2
     - 205.95 / 345.49 / 311.13
   * - static drop at the virus, VDD / VSS, against 1.2%
     - 0.36% / 0.27%
     - 0.325% / 0.300%
   * - timed and excepted endpoints
     - 26,285 and 4,420
     - 26,280 and 4,410

The route stage's SRAM-input repair, run after the shared antenna rounds with
the routing obstructions over the lanes' side margins still in place, took
three rounds::

    SRAM inputs: round 1, worst u_symbol_path.u_reader.u_sram2.u_macro/A_BIST_EN 0.9524 ns, 11 nets over a limit or over 0.90 of 0.5952 ns
    SRAM inputs: round 2, worst u_symbol_path.u_reader.u_sram1.u_macro/A_BIST_ADDR[7] 0.5503 ns, 1 nets over a limit or over 0.90 of 0.5952 ns
    SRAM inputs: round 3, worst u_symbol_path.u_reader.u_sram1.u_macro/A_DIN[48] 0.5306 ns, 0 nets over a limit or over 0.90 of 0.5952 ns

The second round found the net that the first round's antenna rounds had
taken back over nine tenths of the limit, as release 1.1's single round had
left ``A_DIN[51]`` at 0.5915 ns. Sign-off reads the same worst pin at the same
0.5306 ns. The final stage's hold check listed no endpoint under 0.02 ns.

``make signoff-runs SIGNOFF_LEVELS=delphinus_mod THREADS=10
SIGNOFF_FLAGS=--record`` ended ``SIGNOFF PASS delphinus_mod-...: 31 passed;
not applicable: frozen, rebuilt, record`` for the workload, the virus and the
virus at rate 0.5; ``levels`` passed on the lane's runs above. ``make signoff-runs SIGNOFF_LEVELS=delphinus_mod
THREADS=10 SIGNOFF_FLAGS=--release`` on the same build then ended ``SIGNOFF
PASS delphinus_mod-...: 32 passed; not applicable: frozen, rebuilt`` in all
three variants.

Own checks on both final layouts, at this build: ``make scan-sim-delphinus_mod``
PASS (21 chains, 10,228 flops, longest 582, 32 spare flops accepted on no
chain: 8 of the top and 6 of each lane), ``make xcheck`` PASS, ``make
mbist-sim`` PASS (March C- over 20 SRAMs in 2,578 cycles), ``make
flat-timing`` PASS (slow: setup +0.115 ns; fast: hold +0.028 ns), ``make
ir-sum`` PASS (1.25 x (3.94 + 3.34) mV = 0.758% on VDD and 1.25 x (3.63 +
3.67) mV = 0.761% on VSS, against 2%). ``make floorplan-check`` fails the
lane's utilization (54.6% against 53% +/- 1, listed in ``signoff/pending``)
and passes its other items and all of the top's (channels 29.76 um).
``make sram-share``, tried again as its ``tool:`` row asks, still fails
``u_sram0`` and ``u_sram2``, read at half the edges and charged 24.95 to 25.03
pJ a read against the Liberty's 49.63 (6.560 mW missing in the workload,
3.292 mW in the virus); ``u_sram1`` in the virus at rate 0.5 now passes at
49.64 pJ against its upper bound of 49.6382.
