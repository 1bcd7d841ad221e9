release-7: both levels laid out again for the reset fix and signed off
======================================================================

Run ``release-7`` laid out both levels again after the RTL change that keeps
a write already taken when a reset falls (commits 95d8244 and 3adad69), and
signed them off with ``--record``. The lane's first layout missed setup at
sign-off (-0.067178 ns), so the final stage gained a setup round (commit
703578f), and the lane and then the top were built with it. The top's first
sign-off read hold +0.027663 ns, so the top's hold margin in the final stage
rose to the lane's 0.06 ns (commit facdc65) and its final stage ran again.
Both levels pass sign-off in all three variants. The lane's cells grew to 315,495 um2, 54.27%
of its core with the SRAMs, above the specification's band of 53% +/- 1, and
``make floorplan-check`` fails on it.

The RTL change
--------------

Registers that drive SRAM pins lost their asynchronous resets: in the
pattern reader the SRAM address, enable, write and data registers and the
MBIST port registers, in each lane ``table_write``, the MBIST enables and the
first valid stage (now ``read_stage``). The register bank registers
``pat_we`` and ``tbl_we`` and the write's address and data without reset,
and the register port's ``access_valid`` has no reset, with the access's
address and data taken from the held request in every cycle without an
access. The top's bench gained run ``test=reset_write``. On commit a29b38c's
RTL it fails::

    bench: write of 0x501 with rst_n 3.508 ns into cycle X+0, low for 38.133 ns
    BENCH FAIL dac cycle 2 after start (expect line 4): valid 1, got 000000000000000000000000,
      expected f00f00000000000000000000 (time 6742.5 ns, edge 899)

and, with only its ``reg_rst_n`` parts in a scratch case, on the lost
``RATE`` and ``CTRL.PLAY`` writes::

    bench: write of 0x003 with reg_rst_n 4.090 ns into cycle X-1, low for 23.516 ns
    BENCH FAIL read 0x003 gave 80000000, expected 0a2e2ddd under mask ffffffff

On the new RTL all twelve runs pass, coverage reads 99.70% of lines and
99.62% of branches, and mutants 29 of 30 and 19 of 20. ``make reset-check``
fails on a29b38c's RTL on both of its rules (33 registers with an
asynchronous reset behind SRAM pins at the top, 5 at the lane, and 33
registers cleared by ``rst_n`` alone taking ``u_reg_port.access_valid``) and
passes on the new RTL.

Synthesis: the lane has 18,472 cells (1,954 flip-flops), the top 14,370
(2,456 flip-flops, 44 more for ``pat_we`` and its word, half and data).

The lane
--------

The lane was built from its synthesis with ``make filter_lane-final ...
filter_lane-views THREADS=8`` in main's build folder, starting empty.

First layout (commit 3adad69's flow). The route stage's repair left the
extracted routes at -0.039 ns; the flow's final report and sign-off then
read -0.067 ns::

    Routed timing, as routed: setup WNS -0.452 ns, TNS -2.857 ns, hold slow -0.396 ns, hold fast -0.203 ns
    Routed timing, final, budgets from the routed mean arrival: setup WNS -0.039 ns, ...
    fail setup/func/slow_1p08V_125C: -0.067178 ns (at least 0), low_fraction[3]$_DFF_P_/Q to
      u_band_a.g_tap[0].u_tap_i.interpolated[15]$_DFF_P_/D; 2 of 4767 endpoints miss, by 0.0913 ns in all

The path leaves ``low_fraction[3]`` on the band's own tree at 2.18 ns and is
captured at 1.74 ns on the builder's tree, through
``long_net_buffer_588333`` (``sg13g2_buf_8``), which drives 0.526 pF to 14
loads across the bank, and ``place7530`` (``sg13g2_buf_2``, 0.742 ns). The
route stage times the wires as first routed, and the nets that its repair
and antenna rounds route again are not timed until the final stage.

Fix (commit 703578f): a setup round ahead of the hold rounds extracts the
routes, counts the port budgets from the routed mean, sizes up the cells on
paths under 0.2 ns with registers held, and gives the saved database those
sizes with only their nets routed again. A first version that repaired in
the extracting session wrote bent wires that the router could not read
(``DRT-1010``), and one without an open incremental global route stopped
with signal 11 in ``repair_timing``; the round is therefore two sessions, as
the hold rounds are. On this lane it resized eight cells::

    Routed timing, before the setup ECO: setup WNS -0.039 ns, TNS -0.039 ns, ...
    Routed timing, after sizing, sized nets estimated: setup WNS 0.210 ns, ...
    Setup ECO: 12 nets routed again
    Routed timing, final, budgets from the routed mean arrival: setup WNS 0.247 ns, ...

The hold rounds then listed 274, 4 and 0 endpoints. Of the first round's
274, 136 are ``window`` port registers and most of the rest other port
registers, each about 0.05 ns under the margin of 0.06 ns, where release-6's
first round listed 50.

.. list-table:: ``filter_lane`` in ``release-7``
   :header-rows: 1

   * - Figure
     - Release 1.1 (``lane-area-6``)
     - ``release-6``
     - ``release-7``
   * - cells (um2), spares included
     - 311,935
     - 311,627
     - 315,495
   * - utilization with the SRAMs (specification: 53% +/- 1)
     - 53.99%
     - 53.97%
     - 54.27%
   * - setup, slow corner (sign-off)
     - +0.18096 ns
     - +0.19632 ns
     - +0.242672 ns
   * - hold, fast corner (sign-off)
     - +0.058455 ns
     - +0.060805 ns
     - +0.063275 ns
   * - power, workload / virus / virus at 0.5 (mW)
     - 36.012 / 64.796 / 55.505
     - 35.669 / 64.158 / 55.124
     - 35.751 / 64.438 / 55.367
   * - static drop at the virus (sign-off)
     -
     - 0.276%
     - 0.285%
   * - worst SRAM input, slow corner (sign-off)
     -
     - 0.530175 ns
     - 0.5172 ns, ``u_bank_i0`` ``A_DIN[41]``
   * - spares
     - none
     - 40 gate and 3 full clusters, 3,877 um2
     - 39 gate and 3 full clusters on a 128 um grid, 3,799 um2

The stages' cell area (``scripts/area_breakdown.py``): 302,803 um2 after the
clock tree step, 307,916 after global route, 311,288 after the route stage
and 315,495 after the final stage, whose hold cells take 4,068 um2 and whose
setup round 123 um2. Sign-off with ``--record`` ended ``SIGNOFF PASS
filter_lane-workload: 30 passed``, and the same in ``virus`` and
``virus_half``.

Attempt A (not in the flow): the port registers' tree 0.25 ns ahead of the
mean in place of 0.2 (``flow/filter_lane/clock.tcl``), from the same
placement, to cover the port registers' hold shortfall with their clock. The
tree step put them at 1.845 ns mean against a target of 1.892; global route
read -0.198 ns (-0.436 in the flow), the routed level +0.268 ns with no setup
round needed, and the hold rounds listed 103, 32 and 0 endpoints. The level
ended at 314,348 um2 (54.2%), setup +0.267 ns and hold +0.062 ns in the
flow's report, 1,147 um2 under the flow's layout but still over the band, so
it was not taken. It had no sign-off run. Its change is
``runs/release-7-attempt-a.patch``, for ``git apply`` on commit 703578f.

The top
-------

The top was built on that lane's views with ``make delphinus_mod-final ...
delphinus_mod-views THREADS=8``, from its synthesis of commit 3adad69's RTL
(its stages from global placement on read the new lane views). Its setup
round found no path under 0.1 ns and its two hold rounds, at the top's margin
of 0.02 ns then, no endpoint, so the final stage changed nothing::

    Routed timing, before the setup ECO: setup WNS 0.109 ns, TNS 0.000 ns, hold slow 0.041 ns, hold fast 0.028 ns
    Setup ECO: no cell listed, the database is left as it is
    Hold check: 0 endpoints under 0.02 ns listed

Sign-off with ``--record`` passed in all three variants (31 passed each),
with hold +0.027663 ns on ``u_symbol_path.u_reader.write_high`` to
``u_sram1`` ``A_BM[63]``: the register now drives the four SRAMs' mask pins
without a buffer, and those SRAMs are clocked 0.15 ns ahead of it. That is
under release 1.1's +0.056 ns, so the top's hold margin in the final stage
rose to the lane's 0.06 ns (commit facdc65). A check session at that margin
listed 8 endpoints (``A_BM[63]``, four ``A_ADDR`` pins of ``u_sram1`` and
three scan inputs of the mapper's table). The final stage ran again; the
lane's, whose inputs include the same script, ran again as well and gave
the same netlist and the same SPEF but its date. The top's two rounds
listed 8 and 2 endpoints and added as many ``sg13g2_dlygate4sd1_1``::

    Routed timing, final, budgets from the routed mean arrival: setup WNS 0.112 ns, TNS 0.000 ns, hold slow 0.121 ns, hold fast 0.057 ns
    Hold check: 2 endpoints under 0.06 ns listed
    Timing 6_final: setup WNS 0.109 ns, TNS 0.000 ns, hold slow 0.148 ns, hold fast 0.068 ns

The top's next sign-off stopped in ``lvs`` in every variant with ``error
inside/filter_lane: nothing shows that this macro is clean``: the lane's
final stage had written its GDS again, the same layout with a new date,
after the lane's sign-off. The lane's sign-off with ``--record`` was run
again on it (SIGNOFF PASS in all three variants, every recorded figure
unchanged), then the top's:

.. list-table:: ``delphinus_mod`` in ``release-7``
   :header-rows: 1

   * - Figure
     - Release 1.1 (``top-area-2``)
     - ``release-6``
     - ``release-7``, margin 0.02 ns
     - ``release-7``, margin 0.06 ns
   * - cells (um2), spares included
     - 385,164
     - 390,773
     - 399,097
     - 399,242
   * - setup, slow corner (sign-off)
     - +0.294 ns
     - +0.326648 ns
     - +0.178335 ns
     - +0.178069
   * - hold, fast corner (sign-off)
     - +0.056 ns
     - +0.060793 ns
     - +0.027663 ns
     - +0.067628
   * - power of the block, workload / virus / virus at 0.5 (mW)
     - 204.8 / 343.0 / 309.2
     - 203.76 / 340.94 / 308.23
     - 204.709 / 342.743 / 310.129
     - 204.709 / 342.743 / 310.128
   * - static drop at the virus (sign-off)
     -
     - 0.382%
     - 0.341%
     - 0.341%
   * - worst SRAM input, slow corner (sign-off)
     - 0.5915 ns, ``u_sram1`` ``A_DIN[51]``
     - 0.517941 ns
     - 0.5344 ns, ``u_sram1`` ``A_DIN[46]``
     - 0.5399 ns, ``u_sram1`` ``A_DIN[46]``
   * - timed and excepted endpoints
     - 26,285 and 4,420
     - 26,280 and 4,410
     - 26,292 and 4,240
     - 26,292 and 4,240

The stages' cell area of the first build: 389,809 um2 after the clock tree
step, 398,301 after global route and 399,097 after the route stage; the
second final stage's ten delay cells took it to 399,242. Sign-off with
``--record`` ended ``SIGNOFF PASS delphinus_mod-workload: 31 passed``, and
the same in ``virus`` and ``virus_half``. The excepted endpoints fell from
4,410 to 4,240 with the asynchronous resets that the registers behind the
SRAM pins and ``access_valid`` no longer have.

Own checks
----------

Run on the final build, after both levels' last sign-off but for the RTL
checks and the lane's scan simulation, whose inputs the top's second final
stage did not change:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim-filter_lane``, ``scan-sim-delphinus_mod``
     - PASS: lane 4 chains, 1,954 flops, longest 489; top 21 chains, 10,272
       flops, longest 593; 32 spare flops on no chain
   * - ``make xcheck``
     - PASS
   * - ``make reset-check``
     - PASS: 13 registers behind 64 SRAM pins at the lane, 62 behind 320 at
       the top, none with an asynchronous reset; 211 registers with an
       asynchronous reset in 2 domains, none taking a register outside its
       domain
   * - ``make mbist-sim``
     - PASS: ``mbist_done`` seen 2,578 edges after the first edge that
       samples ``mbist_mode`` high, both counted, no fail
   * - ``make flat-timing``
     - PASS: slow setup +0.170 ns, hold +0.143 ns; fast hold +0.063 ns
       (+0.028 ns on the first top)
   * - ``make ir-sum``
     - PASS: 1.25 x (4.13 + 3.26) mV = 0.770% on VDD, 1.25 x (3.42 + 3.42)
       mV = 0.713% on VSS
   * - ``make sram-share``
     - FAIL on its ``tool:`` row only: the pattern SRAMs read at half the
       edges show 24.95 to 25.03 pJ a read, 6.562 mW missing in the
       workload, 3.292 mW in the virus and 3.281 mW in the virus at 0.5;
       the lane's runs pass
   * - ``make floorplan-check``
     - lane FAIL on utilization, 54.3%; its other five checks and the top's
       seven pass (the top at 81.4%, no target)

A CI trial on a fresh clone of commit 703578f with an empty HOME passed its
eleven steps in 350 s.

Spare trial
-----------

``make spare-trial-signoff THREADS=8`` on this lane's final database chose
net ``net6582``, 938.8 um from ``place6583/X`` to ``_32515_/A``, and the
spare buffer ``spare_f0_buf`` (a detour of 34.4 um)::

    Spare trial: setup slack at _32515_/A before: 2.724 ns
    Spare trial: 0 nets over the antenna rule after routing
    Spare trial: 0 cells new, moved or changed
    Spare trial: setup slack at _32515_/A after: 2.732 ns (2.724 ns before)

Sign-off of the trial ended ``SIGNOFF PARTIAL filter_lane-spare-trial (not
signed off): 9 passed``: frozen (7 of 7 items, 0 changes in ports, pins,
outline, logic, clock tree and base layers), placement, equiv, antenna,
routing, lvs, drc (3 of 3, 577 s), electrical and slack (setup +0.24289 ns,
hold +0.063203 ns). Its frozen check read the lane's final database while
the lane's final stage was being run again; that run gave the same netlist
and SPEF.

Not run
-------

The layout was not built a second time at another ``THREADS``, and the
release runs (``--release``) were not made.
