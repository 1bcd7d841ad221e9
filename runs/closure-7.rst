closure-7: the lane signed off, with setup repaired on the routed wires
=====================================================================

The lane ran again from its route stage at commit 8240aab (6 threads), on the
global route of ``closure-6``, with one change: the route stage's repair on
the extracted wires now repairs setup as well as slew, capacitance and clock
pin slew (see the implementation guide, section on the route stage).

Cause
-----

Sign-off of ``closure-6`` failed setup at five endpoints of one tap::

    fail setup/func/slow_1p08V_125C: -0.93167 ns (at least 0),
      u_band_a.g_tap[2].u_tap_i.interpolated[12]$_DFF_P_/Q to
      u_band_a.g_tap[2].u_tap_i.partial_low[15]$_DFF_P_/D

Its path report shows the time in five wires, each driven by a one-fold cell:

.. list-table::
   :header-rows: 1

   * - Driver
     - Load (pF)
     - Delay (ns)
   * - ``interpolated[12]`` register, ``sg13g2_sdfrbpq_1``
     - 0.160
     - 1.019
   * - ``place7142``, ``sg13g2_buf_1``
     - 0.178
     - 1.119
   * - ``_22561_``, ``sg13g2_xor2_1``
     - 0.154
     - 1.640
   * - ``_22562_``, ``sg13g2_nand3_1``
     - 0.064
     - 1.589 (input slew 1.97 ns)
   * - ``place6355``, ``sg13g2_buf_1``
     - 0.162
     - 0.952

The lane read -0.233 ns at global route and -0.934 ns as routed: the router
took these nets across bank I0, several times their global-route length. The
slews (up to 1.97 ns) stay inside the kit's 2.5 ns, so the slew repair left
them alone.

Fix
---

After the first detailed route, the repair now buffers at its driver, with
``sg13g2_buf_8``, every net over 0.03 pF on the paths within 0.1 ns of a
setup miss (ten paths an endpoint), then sizes up the cells on the paths
that still miss (registers held, so that no clock net is routed again), and
routes the changed nets again in the router's session. A scratch session on
``closure-6``'s final database, sizing alone, went from -0.932 to -0.445 ns;
the routed result follows.

The route stage's log::

    Routed timing, as routed: setup WNS -0.934 ns, TNS -3.848 ns, hold slow 0.309 ns, hold fast 0.064 ns
    Repair: 8 nets over a slew or capacitance limit
    Repair: 14 clock nets with register pins over 0.14 ns
    Repair: 12 loaded nets on paths within 0.1 ns of a setup miss
    Repair: 18 cells sized up for setup
    Repair: 101 nets routed again

Three rounds of antenna repair followed; the last ``check_antennas`` found no
net over the rule. The route stage took 48 minutes.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``closure-6``
     - ``closure-7``
   * - setup WNS, slow corner, sign-off
     - -0.932 ns, 5 endpoints
     - +0.134 ns
   * - setup TNS, sign-off
     - -3.795 ns
     - 0
   * - hold, fast corner, sign-off
     - +0.001 ns
     - +0.001 ns (0.001369)
   * - flow's final stage
     - -0.932 / +0.001 ns
     - +0.134 / +0.001 ns
   * - cell area, utilization (sign-off)
     - 342,464 um2, 56.4%
     - 342,883 um2, 56.4%
   * - power, workload / virus
     - 44.8 / 74.8 mW
     - 44.8 / 74.8 mW
   * - IR drop at the virus, VDD / VSS
     - 3.93 / 4.31 mV (0.33% / 0.36%)
     - 3.93 / 4.31 mV (0.33% / 0.36%)
   * - IR drop at the workload, VDD / VSS
     - 0.21% / 0.26%
     - 2.55 / 3.07 mV (0.21% / 0.26%)

Sign-off
--------

``signoff run signoff/filter_lane.toml`` ran in full with ``--record`` for
each power variant (``-D variant=workload``, ``virus`` and ``virus_half``),
each in its own folder::

    SIGNOFF PASS filter_lane-workload: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS filter_lane-virus: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS filter_lane-virus_half: 30 passed; not applicable: frozen, rebuilt, levels, record

The virus at rate 0.5 - 1/1024 (``virus_half``) draws 65.7 mW and drops
0.29% on VDD and 0.32% on VSS (3.86 mV), below the virus itself. Own checks on this
layout: ``make scan-sim-filter_lane`` PASS (4 chains, 1,954 flip-flops, the
longest 489) and ``make xcheck`` PASS.

Still open at this level: utilization 56.4% against 53% +/- 1 (the own
floorplan check, ``signoff/pending``). Hold at the fast corner passes by
1.4 ps.
