closure-6: the lane at the frozen outline, routed and signed off but for setup
=============================================================================

The lane ran from synthesis at commit f5aed9d on 8 threads, then again from
its global route at 9b15c73 (10 threads) and from its final stage at 97c21cf
(4 threads), with TopMetal1 straps of 4 um, free placement, the flow's
transition limit of 1.2 ns and hold repaired to 0.1 ns. Synthesis gave 18,498
cells.

Global routing converged after 18 extra iterations. The first detailed route
of the first attempt ended clean, but the route stage's repair then took 56
nets, judged at the flow's 1.2 ns limit, and the reroute stalled at 57
TopMetal1 shorts over bank I0. The repair now judges slew at the kit's limits,
as sign-off does: it took 8 nets and 14 groups of far clock pins, the 44 nets
routed again converged, and three rounds of antenna repair left no net over
the rule. The final stage first wrote ``scan_out[2]`` and ``scan_out[3]`` in a
loop through their port buffers (sign-off's structure and equivalence checks
failed on it), since the netlist writer joined the nets that kept the ports'
names to the ports; the lane's final stage now renames them as the top's does.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold, fast (ns)
   * - clock tree, after repair
     - +0.312
     - 0
     - +0.099
   * - global route
     - -0.233
     - -1.473
     - +0.100
   * - detailed route, before the repair
     - -0.934
     - -3.848
     - +0.064
   * - final, flow
     - -0.932
     - -3.795
     - +0.001
   * - sign-off
     - -0.932
     - -3.795
     - +0.001

The flow and sign-off now agree to 0.001 ns, since both take 1.12 times the
extracted capacitance at the slow corner and 0.88 times at the fast one.

Sign-off
--------

``signoff run`` ran in full for the workload, the virus and the virus at rate
0.5 (``virus_half``), with ``--record``. Each ended ``SIGNOFF OPEN``, 29 checks
passed (DRC, LVS, antenna, electrical, IR, power, equivalence and the rest) and
slack open::

    fail setup/func/slow_1p08V_125C: -0.93167 ns (at least 0),
      u_band_a.g_tap[2].u_tap_i.interpolated[12]$_DFF_P_/Q to
      u_band_a.g_tap[2].u_tap_i.partial_low[15]$_DFF_P_/D; 5 of 4767 endpoints miss, by 3.795 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-3`` (first pass)
     - ``closure-6``
   * - die
     - 930.72 x 1,357.02 um
     - 938.88 x 1,372.14 um (1,288,275 um2, the frozen outline)
   * - setup WNS, sign-off
     - -0.721 ns, 8 endpoints
     - -0.932 ns, 5 endpoints
   * - hold, fast corner
     - +0.021 ns
     - +0.001 ns
   * - pins over slew, antenna nets
     - 23, 1
     - 0, 0
   * - cell area, utilization
     - 298,552 um2, 54.0%
     - 342,464 um2, 56.4%
   * - power, workload / virus / virus_half
     - 37.8 / 63.4 mW
     - 44.8 / 74.8 / 65.7 mW
   * - IR drop at the virus, VDD / VSS
     - 0.096% (fed at 507 points)
     - 0.33% / 0.36% (fed at the top's 72 feed vias)

The five failing paths all end in one tap, whose multiplier the placer split
across bank I0; the attempts of ``closure-1`` to ``closure-5`` did not close
them (records ``closure-1`` and ``closure-2``, which covers runs 2 to 5). Utilization is 56.4% against 53% +/- 1: the product
stage added 640 registers to the lane after the outline was frozen, and hold
repair at 0.1 ns added 260 buffers. Hold at the fast corner passes by 1 ps.
The lane's voltage maps are ``filter_lane_ir_vdd.png`` and
``filter_lane_ir_vss.png``: the drop is largest in band A, half way between
the feed rows.
