top-closure-5: the top's slit, slew, hold and diode fixes
=========================================================

The top ran from its floorplan at commit 928af4f, on the views of the lane's
layout ``closure-7``, at 3,905.28 x 1,954.26 um. Placement, the clock tree and
global routing ran at 4 threads, and detailed routing and the final stage at 8
(the route was restarted at 8 threads three minutes in). Synthesis is
unchanged (14,048 cells, sign-off counts 14,044).

Changes from ``top-closure-4``
------------------------------

Each change answers one item of that run's sign-off or own checks:

.. list-table::
   :header-rows: 1

   * - Item of ``top-closure-4``
     - Cause
     - Change
   * - DRC: 5 markers of Slt.c.TM2 on the north bars
     - the 40 um TopMetal2 bars along the lanes' north ends are wider than
       the 30 um that the kit allows without a slit
     - each bar is a pair of 17 um straps 6 um apart in the same 40 um band
       (TM2.bR asks 5 um between wide straps), and each north tap's spur
       reaches the lower strap, so that it joins both
   * - electrical: 4 pattern-SRAM data inputs up to 0.6052 ns against 0.5952
     - two MBIST write-data nets, each on an ``sg13g2_buf_2``, were within
       the limit at the route stage's repair and over it after three antenna
       rounds added diodes
     - the top's repair after global routing works to a fifth under each
       slew limit (``SLEW_MARGIN`` 20 in the top's ``post_global_route.tcl``)
   * - flat timing: hold -0.002 ns at the fast corner on ``thru_in_data[49]``
       and ``[120]``
     - the budget's reference register is a lane's, which the top reaches
       through the lane's timing view, about 25 ps earlier than the flat tree
     - the flow's constraints hold ``thru_in_*`` to a minimum input delay of
       -0.05 ns, so that hold repair leaves 50 ps more on those paths;
       sign-off's modes keep 0
   * - floorplan check: two diodes on ``lane_samples[7]`` and ``[15]`` in
       ``u_lane0``'s input-diode row
     - the global route stage freed the rows under the lanes before it
       placed the diodes beside the gates that the lanes drive
     - those diodes are placed and legalized first, with the keep-outs in
       place, and held while the rows are freed for the input diodes

Build
-----

The placement stage moved 256 cells beside the pattern SRAMs' outputs and
drove 921 lane inputs from repeaters under their pins, as before. The global
route stage put 131 diodes beside the gates that the lanes drive while the
keep-outs under the lanes stood, then freed those rows and put 928 diodes
beside the lanes' input pins, and fixed 928 cells in the rows
(``top-closure-4``: 930, two of them diodes of lane outputs). The repair
after global routing, at a fifth under each slew limit, inserted 19 buffers
in 23 nets. Global routing ended without overflow (32.6% of the tracks).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - clock tree, after repair
     - -0.617 (recovery, ``test_mode`` to ``dac_data``)
     - -0.617
     - +0.099
     - +0.090
   * - global route
     - -0.250
     - -2.508
     - +0.126
     - +0.076
   * - detailed route, as routed
     - -0.014
     - -0.014
     - +0.029
     - +0.005
   * - final
     - +0.079 (``u_reg_bank.cfg_bits[1]`` to ``u_symbol_path.u_fifo.entry[87]``)
     - 0
     - +0.032
     - +0.006 (``sram_address[23]`` to ``u_sram1``)

The first detailed route ended without violations after 27 minutes at 8
threads, and the router's own antenna step inserted 57 and then 2 diodes. The
route stage's repair then found::

    Routed timing, as routed: setup WNS -0.014 ns, TNS -0.014 ns, hold slow 0.029 ns, hold fast 0.005 ns
    Repair: 21 nets over a slew or capacitance limit
    Repair: 0 clock nets with register pins over 0.14 ns
    Repair: 4 loaded nets on paths within 0.1 ns of a setup miss
    Repair: 5 cells sized up for setup
    Repair: 60 nets routed again

and three antenna rounds followed, the last ``check_antennas`` clean.

The flow's final stage read setup +0.079 ns, hold +0.032 ns at the slow
corner and +0.006 ns at the fast one, the worst hold at a pattern SRAM's
address input.

Pictures: ``delphinus_mod_place.png``, ``delphinus_mod_routed.png`` (grid
hidden) and ``delphinus_mod_grid.png``, where each north bar shows as two
straps.

Sign-off
--------

``signoff run`` with ``--record`` for each variant, at ``-j 2``, on this
layout. The top's electrical row had been taken out of the open items for
these runs, so their verdict is FAIL, not OPEN. Each fails one check:

.. list-table::
   :header-rows: 1

   * - Variant
     - Verdict
     - Failed
   * - ``workload``
     - SIGNOFF FAIL
     - ``electrical``
   * - ``virus``
     - SIGNOFF FAIL
     - ``electrical``
   * - ``virus_half``
     - SIGNOFF FAIL
     - ``electrical``

The electrical check reads, in each mode::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst u_symbol_path.u_reader.u_sram3.u_macro/A_DIN[7] 0.6636 ns (at most 0.5952), u_symbol_path.u_reader.u_sram3.u_macro/A_DIN[0] 0.6589 ns (at most 0.5952)

The six pins are data inputs of ``u_sram2`` and ``u_sram3``, the east
pattern SRAM pair, on MBIST write-data nets that an ``sg13g2_buf_2`` from
placement drives along the pair. ``net13560`` carries 0.15 pF, 0.14 pF of it
wire, to two SRAM inputs and a buffer 570 um away. The route stage's repair
buffered 21 such nets that were over the limit when it judged them; these six
were under it then, and the three antenna rounds after it rerouted and loaded
them. The fifth of margin that this run added to the repair after global
routing did not reach them, since the global routes read shorter than the
detailed ones. The item stays open (``signoff/pending``), and run
``top-closure-6`` tries the fix.

The other checks pass in all three variants, DRC's result excepted where the
table below says so: the slit rule's markers on the north bars are the item
of ``top-closure-4`` that this run was to clear.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-closure-4``
     - ``top-closure-5``
   * - setup, slow corner (sign-off's ``slack``)
     - +0.114 ns
     - +0.079 ns (flow and flat timing)
   * - hold, fast corner
     - +0.023 ns
     - +0.006 ns (flow)
   * - SRAM inputs over their slew limit
     - 4, up to 0.6052 ns
     - 6, up to 0.6636 ns
   * - power, workload / virus / virus_half
     - 240.1 / 383.1 / 350.2 mW
     - 240.2 / 383.2 / 350.3 mW
   * - static drop, virus, VDD / VSS
     - 4.68 / 3.87 mV (0.39% / 0.32%)
     - 4.53 / 3.72 mV (0.38% / 0.31%)
   * - static drop, workload, VDD / VSS
     - 0.23% / 0.20%
     - 2.65 / 2.29 mV (0.22% / 0.19%)
   * - static drop, virus_half, VDD / VSS
     - 0.37% / 0.31%
     - 4.25 / 3.50 mV (0.35% / 0.29%)

Power is the top's own cells and SRAMs (``power/instances.tsv``: 60.92,
84.12 and 87.53 mW) and each lane at its own run's figure (44.81, 74.76 and
65.70 mW, ``closure-7``). The drops are sign-off's ``ir`` analyses, fed at
the ten tap pins; the north bars now sit 11.5 um nearer the lanes' north edge
than the single bars did.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make floorplan-check``
     - top PASS: each row under a lane holds its 232 input diodes and nothing
       else, 7 of 7 rules; lane FAIL on utilization alone (56.4%, ``closure-7``)
   * - ``make flat-timing``
     - PASS at both corners: slow setup +0.079 ns, hold +0.032 ns; fast hold
       +0.0016 ns (``top-closure-4``: -0.002 ns on two ``thru_in_data`` inputs)
   * - ``make scan-sim-delphinus_mod``, ``scan-sim-filter_lane``
     - PASS: 21 chains, 10,228 flip-flops, longest 582; lane 4 chains, 1,954,
       longest 489
   * - ``make mbist-sim``
     - PASS: March C- over 20 SRAMs in 2,578 cycles
   * - ``make xcheck``
     - PASS
