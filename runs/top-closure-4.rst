top-closure-4: the top routed on the signed-off lane
=====================================================

The top ran from its floorplan at commit 9e0fa13 and from its clock tree at
c7ec559 (9 and 10 threads), on the views of the lane's layout ``closure-7``,
at 3,905.28 x 1,954.26 um with the new grid. Synthesis (unchanged) gave
14,048 cells, 12,798 without buffers and ties.

Changes from ``top-closure-3``
------------------------------

- The 129 west pins stand at 1.68 um, every fourth Metal3 track (0.84 um
  before), since the overflows of ``top-closure-3`` sat 40 to 150 um inside
  that edge.
- The global router keeps 0.30 of Metal3 and 0.10 of Metal4 to TopMetal1 for
  the detailed router at the top (0.5 and 0.15 in the lane). Four in five of
  the overflows of ``top-closure-3`` were horizontal, while Metal2 and Metal4
  were a quarter used.
- The placement density stays at 0.42.
- Incremental global reroutes may end with overflows, and the top's global
  route stage routes every net again once its own repair is done.

Global route
------------

The first pass at 0.35 on Metal3 and 0.15 above routed in 34 seconds with one
overflow on Metal5, and the reroute after the stock repair stopped on it::

    [ERROR GRT-0116] Global routing finished with congestion.

At 0.30 and 0.10 the first global route ended without overflow in 35 seconds.
The reroute after the second repair then left an overflow (a warning now),
and the database saved so held no global routes, which stopped the stage's
timing report in the next session::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The stage now routes every net again after its repair (no overflow, 32.6% of
the tracks in use), and the route stage started from that database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - clock tree, after repair
     - -0.617 (recovery, ``test_mode`` to ``dac_data[2]``)
     - -0.617
     - +0.099
     - +0.093
   * - global route
     - -0.221 (44 levels, ``u_reg_bank.cfg_bits[1]`` to ``u_symbol_path.u_fifo.entry[117]``)
     - -3.086
     - +0.118
     - +0.080
   * - detailed route, as routed
     - +0.113
     - 0
     - +0.069
     - +0.024

The placement stage moved 256 cells beside the pattern SRAMs' outputs and
drove 921 lane inputs from repeaters under their pins. The global route
stage put 1,059 diodes beside the lanes' pins and the gates they drive, fixed
930 cells in the rows under the lanes and closed 2,390 gaps between them.

Detailed route
--------------

The first detailed route ended without violations after 22 minutes. The
route stage's repair then found::

    Routed timing, as routed: setup WNS 0.113 ns, TNS 0.000 ns, hold slow 0.069 ns, hold fast 0.024 ns
    Repair: 31 nets over a slew or capacitance limit
    Repair: 0 clock nets with register pins over 0.14 ns
    Repair: 0 loaded nets on paths within 0.1 ns of a setup miss
    Repair: 0 cells sized up for setup
    Repair: 62 nets routed again

Three rounds of antenna repair followed, and the last ``check_antennas``
found no net over the rule. The route stage took about 50 minutes, 22 of them
in the first detailed route. The flow's final stage read setup +0.114 ns,
hold +0.023 ns at the fast corner and +0.068 ns at the slow one.

Pictures: ``delphinus_mod_place.png``, ``delphinus_mod_routed.png`` (grid
hidden), ``delphinus_mod_grid.png``, and the voltage maps of the virus
``delphinus_mod_ir_vdd.png`` and ``delphinus_mod_ir_vss.png``.

Static IR drop
--------------

Sign-off's static analysis, fed at the ten tap pins only, gives:

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD
     - VSS
   * - workload
     - 2.75 mV (0.23%)
     - 2.35 mV (0.20%)
   * - virus
     - 4.68 mV (0.39%)
     - 3.87 mV (0.32%)
   * - virus at 0.5 - 1/1024 (``virus_half``)
     - 4.39 mV (0.37%)
     - 3.69 mV (0.31%)

The first pass (``top-route-1``) read 3.78% on VDD and 2.75% on VSS at the
virus with the earlier grid; the top's share is 1.2%. The worst points lie in
the strip's top rows, just under the lanes: VDD at (1,401.8, 533.0) um under
``u_lane1``, VSS at (958.9, 536.4) um under the channel between ``u_lane0``
and ``u_lane1``. The analysis takes each lane's supply pin as one node, at
1.1956 V to 1.1964 V on VDD; the lane's own drop, fed at the top's vias, comes
on top of it (``make ir-sum``).

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim-delphinus_mod``
     - PASS, 21 chains, 10,228 flip-flops (the lanes' included), longest 582
   * - ``make mbist-sim``
     - PASS, March C- over 20 SRAMs in 2,578 cycles, on both final netlists
   * - ``make floorplan-check``
     - FAIL at the top on two diodes under ``u_lane0`` (``antenna_39`` and
       ``antenna_47`` on ``lane_samples[7]`` and ``[15]``, which that lane
       drives) in the row kept for the lanes' input diodes, and at the lane
       on utilization (56.4%); every other rule passes
   * - ``make handoff RUN_filter_lane=closure-7 RUN_delphinus_mod=top-closure-4``
     - PASS, 20 files

Sign-off
--------

``signoff run signoff/delphinus_mod.toml`` ran in full with ``--record`` for
each power variant, each in its own folder, on the lane's passing runs of
``closure-7``::

    SIGNOFF FAIL delphinus_mod-workload (not signed off): 29 passed; failed: drc, electrical; not applicable: frozen, rebuilt, record
    SIGNOFF FAIL delphinus_mod-virus (not signed off): 29 passed; failed: drc, electrical; not applicable: frozen, rebuilt, record
    SIGNOFF FAIL delphinus_mod-virus_half (not signed off): 29 passed; failed: drc, electrical; not applicable: frozen, rebuilt, record

The two failures, the same in every variant::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_symbol_path.u_reader.u_sram0.u_macro/A_DIN[36] 0.6052 ns (at most 0.5952)
    fail rule/Slt.c.TM2: 5 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (192.88, 1884.02) in delphinus_mod, ...

- Electrical: two MBIST write-data nets, each driven by an ``sg13g2_buf_2``
  along the west SRAM pair, reach four SRAM data inputs up to 10 ps over the
  SRAM's 0.5952 ns. The route stage's repair had found them within the
  limit, before it routed 62 nets again and ran three antenna rounds.
- DRC: the north supply bars are 40 um wide on TopMetal2, and the kit wants
  slits in any TopMetal2 shape wider than 30 um. The grid's derivation sized
  them by resistance alone; the first pass's grid had no TopMetal2 shape that
  wide.

Both were added to ``signoff/pending`` while the runs were going, after the
flow's final report and the extra deck showed them, so the runs, which read
the list at their start, end FAIL and not OPEN. Every other check passed,
``levels`` included, which reads the lane's passing runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-1`` (first pass)
     - ``top-closure-4``
   * - die
     - 3,872.64 x 1,939.14 um
     - 3,905.28 x 1,954.26 um (the frozen outline)
   * - setup WNS, slow corner, sign-off
     - -0.949 ns, 35 endpoints
     - +0.114 ns
   * - hold, fast corner, sign-off
     - -0.003 ns
     - +0.023 ns
   * - recovery
     - -0.193 ns
     - met
   * - power, workload / virus / virus_half
     - 206.9 / 327.9 mW
     - 240.1 / 383.1 / 350.2 mW (lanes 185.9 / 309.0 / 272.7 mW of it)
   * - IR drop at the virus, VDD / VSS
     - 3.78% / 2.75%
     - 0.39% / 0.32% (4.68 / 3.87 mV)
   * - cells of both levels (sign-off count)
     -
     - 83,486, the top's own 12,794 without buffers and ties
   * - DRC
     - 32 off-grid tap-pin markers
     - 5 Slt.c.TM2 markers
   * - electrical
     - 14 pins over slew, 64 outputs over capacitance
     - 4 SRAM data inputs over slew by up to 10 ps

Flat timing of both netlists with sign-off's parasitics (``make flat-timing``)
passes the slow corner at +0.114 ns setup and +0.068 ns hold and misses the
fast corner's hold by 2 ps on ``thru_in_data[49]`` and ``[120]``, whose input
delay is set against the clock at a lane's register (``signoff/pending``).
