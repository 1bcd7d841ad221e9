release-11: the lane at the grown outline, both levels laid out again
=====================================================================

Run ``release-11`` built both levels of commit 4058a94 in main's build
folder, which held run ``release-10``, and signed both off with
``--record``, the IR feed points of commit d75ea1c in place. The RTL is that
of run ``release-9``. The change is the one that record ``lane-area-11``
chose: the antenna diodes out of the flow's fanout count, the south band's
registers 0.15 ns ahead of the registers' mean, the final stage's setup
round at 0.3 ns for the lane, and the frozen outline grown within both
die-area goals (lane 942.72 x 1,379.70 um, top 3,920.64 x 1,961.82 um).

The lane signs off at +0.26355 ns of setup and +0.060634 ns of hold and
fills 53.88% of its core, but fails sign-off on two new items, port skew
and one SRAM input's slew. Its cells take 317,105 um2.

The lane
--------

The lane was built with ``make filter_lane-final filter_lane-routed-picture
filter_lane-spares-picture filter_lane-views``. Its first route stage, with
the far clock buffers of attempts C and D, was stopped and the route stage
run again with ``sg13g2_buf_8``; synthesis to global route are those of
attempt D, whose figures they repeat::

    Clock: 238 registers of clkband through 8 buffers at 1.992 to 2.075 ns, mean 2.024, against a target of 1.988 ns
    Timing 5_1_grt: setup WNS -0.776 ns, TNS -10.169 ns, hold slow -0.405 ns, hold fast -0.359 ns
    Routed timing, as routed: setup WNS -0.307 ns, TNS -0.307 ns, hold slow -0.440 ns, hold fast -0.218 ns

The route stage's repair buffered 7 nets over a limit, 31 groups of far
clock pins and the loaded nets on 32 near-missing paths, and its SRAM input
rounds buffered 8 nets (worst 0.5940 ns before them). The final stage's
setup round sized from +0.128 ns to an estimated +0.306 ns, and its hold
rounds listed 87, 13 and 0 endpoints::

    Timing 6_final: setup WNS 0.264 ns, TNS 0.000 ns, hold slow 0.120 ns, hold fast 0.048 ns
    Area 6_final: cells 317105 um2, macros 372722 um2, core 1280371 um2, utilization 53.9%

Sign-off with ``--record``, ``make signoff-runs SIGNOFF_LEVELS=filter_lane
SIGNOFF_FLAGS=--record THREADS=4``, failed two checks in every variant::

    FAIL  electrical   25 of 28 items passed, 712 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank_q0.u_macro/A_DIN[9] 0.6797 ns (at most 0.5952)
    FAIL  clocks       13 of 15 items passed, 820 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.60086 ns (at most 0.5), word_q0[28]$_DFF_P_/CLK at 2.639, mean 2.038; 2 of 266 port registers over
    SIGNOFF FAIL filter_lane-workload (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, record

``word_q0[28]`` ends a scan chain, so it is a port register, and it hangs
with three more of bank Q0's read-data registers on a far clock group's
buffer at the end of the read gate's leaf ``clkbuf_5_7__f_read_clk_q``,
which drives only the 0.158 pF wire to it. With ``sg13g2_buf_4`` there
(attempt D) the skew read 0.53852 ns. Bank Q0's ``A_DIN[9]`` is on a net
that the first hold round extended: its delay cell for bank I1's
``A_DIN[9]`` (``hold_eco_16``) joined the net in band B, and no SRAM input
round follows the hold rounds. Both are listed in ``signoff/pending``. A
fix changes the lane's timing views, and the top would then be laid out
again on them; neither was done in this run.

The top
-------

The top was built on the new lane's views with ``make delphinus_mod-final
delphinus_mod-routed-picture delphinus_mod-spares-picture
delphinus_mod-views``, from synthesis, at its grown outline. The lane's
insertion read 2.632 ns at the clock tree step (2.688 ns in release-10).
Global route placed 132 diodes beside the gates that the lanes drive, 928
beside the lanes' inputs and 868 beside the pattern SRAMs' inputs::

    Timing 5_1_grt: setup WNS -0.099 ns, TNS -1.109 ns, hold slow 0.238 ns, hold fast 0.095 ns
    Routed timing, as routed: setup WNS 0.262 ns, TNS 0.000 ns, hold slow 0.194 ns, hold fast 0.044 ns
    Timing 6_final: setup WNS 0.262 ns, TNS 0.000 ns, hold slow 0.207 ns, hold fast 0.064 ns
    Area 6_final: cells 403679 um2, macros 5575405 um2, core 7339477 um2, utilization 81.5%

The final stage's hold rounds listed 6 and 0 endpoints. Sign-off with
``--record`` (``make signoff-runs SIGNOFF_LEVELS=delphinus_mod
SIGNOFF_FLAGS=--record THREADS=8``) passed every check of its own and failed
``levels`` in all three variants, since the lane's runs failed::

    FAIL  levels       0 of 1 items passed, 0 s
            fail filter_lane: build/signoff/filter_lane-workload/report.json says FAIL
    SIGNOFF FAIL delphinus_mod-workload (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, record

.. list-table:: Both levels, ``release-10`` and ``release-11`` (sign-off)
   :header-rows: 1

   * - Figure
     - ``release-10``
     - ``release-11``
   * - lane cells (um2); utilization with the SRAMs
     - 317,135; 54.40% (outline of RTL freeze)
     - 317,105; 53.88% (grown outline)
   * - lane setup; hold (ns)
     - +0.06945; +0.060847
     - +0.26355; +0.060634
   * - lane power, workload / virus / virus at 0.5 (mW)
     - 35.619 / 64.293 / 55.371
     - 35.618 / 64.348 / 55.316
   * - lane drop at the virus, VDD / VSS
     - 0.272% (worst of the two)
     - 0.2535% / 0.28133%
   * - worst lane SRAM input, slow corner
     - 0.5308 ns
     - 0.6797 ns (``u_bank_q0`` ``A_DIN[9]``), over 0.5952
   * - top cells (um2)
     - 402,309
     - 403,679
   * - top setup; hold (ns)
     - +0.102248; +0.064612
     - +0.23258; +0.064441
   * - top power, workload / virus / virus at 0.5 (mW)
     - 204.190 / 342.255 / 310.111
     - 204.11 / 342.21 / 309.73
   * - top drop at the virus, VDD / VSS
     - 0.361% (worst of the two)
     - 0.35942% / 0.28492%
   * - worst top SRAM input, slow corner
     - 0.5333 ns
     - 0.5156 ns (``u_sram1`` ``A_DIN[5]``)
   * - top endpoints timed / excepted
     - 26,292 / 4,240
     - 26,293 / 4,242

The lane's cell figures come from the flow's final report and
``scripts/area_breakdown.py``. Spares: the lane 40 gate and 3 full clusters
(3,877 um2), the top 50 gate and 4 full clusters (4,910 um2).

Own checks and the spare trial
------------------------------

The own checks ran as single ``make`` targets on this build, ``flat-timing``,
``sram-share`` and ``ir-sum`` after both levels' sign-off runs. Every one
passed but ``make sram-share`` (its ``tool:`` row in ``signoff/pending``):
scan shift at both levels (the lane 4 chains, the top 21), unknown outputs,
reset crossings, MBIST (2,578 cycles), flat timing (slow setup +0.226 ns,
fast hold +0.061 ns), the summed drop (0.770% on VDD, 0.712% on VSS) and
``make floorplan-check`` at both levels (the lane at 53.9%). ``make
strict-antenna`` found no net over 200 at either level::

    strict-antenna: 0 nets over 200, 0 over the allowance of 220, 0 items of other rules

``make spare-trial-signoff`` put ``spare_f0_buf`` into ``u_bank_i0.enable``
(749.2 um) with 0 cells new, moved or changed and 0 nets over the antenna
rule. Eight of its nine checks passed; ``electrical`` failed on the lane's
own ``A_DIN[9]``, which the trial does not touch.

Not run: a second build at another ``THREADS`` and the ``--release`` runs.
