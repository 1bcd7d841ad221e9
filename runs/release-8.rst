release-8: the lane's valid stage cleared by its reset, both levels laid out again
==================================================================================

Run ``release-8`` laid out both levels again after the lane's valid pipeline
was given back a first stage that ``rst_n`` clears (commit 5d7bf79), and
signed them off with ``--record``. The lane's first layout of this RTL
stopped in the final stage's hold ECO, whose router left shorts over the
SRAMs; the ECO was changed (commit 105f825) and the final stage ran again.
The lane ends at 313,612 um2 of cells, 54.1% of its core with the SRAMs:
under release-7's 315,495 um2 (54.27%), but still above the specification's
53% +/- 1 and release-6's 311,627 um2, so ``make floorplan-check`` fails on
the lane.

The RTL change
--------------

In ``rtl/filter_lane.sv`` the first stage of the valid pipeline,
``read_stage``, had lost its reset in release-7 so that the SRAM read enables
change only on ``clk`` edges. It loaded ``win_valid`` at every edge, also
while ``rst_n`` was low, and ``valid_stage[2]`` took it at the first edge
after the release, so an input present at the last edge of a reset gave a
sample in cycle R + 8. Now ``valid_stage[1]``, cleared by ``rst_n``, loads
``win_valid`` and starts the valid pipeline, and ``read_stage``, without
reset, drives only the read enables and the read capture.

The lane's bench gained run ``test=reset_inputs``. On commit 12b72ad's RTL
it fails::

    BENCH FAIL reset of 2 edges, win_valid 1 at its last: smp_valid high in cycle R + 8 (time 15517.5 ns, edge 2069)

and on the new RTL all six lane runs pass. Its second part, MBIST compares
at every edge of a reset, passes on both; a scratch copy with
``bist_compare_stage`` not reset fails it with flags ``1111``. Coverage and
mutants pass at both levels: the lane's draws read 29 of 30 and 17 of 20
(``--seed 2``: 29 of 30 and 14 of 20), the top's 29 of 30 and 19 of 20
(``--seed 2``: 26 of 30 and 20 of 20).

``make reset-check`` gained a third rule, port inputs (commit 3c7341b). It
fails on 12b72ad's RTL::

    reset_check: filter_lane: port inputs: FAIL valid_stage takes read_stage, which has no reset and loads win_valid

and passes on the new RTL, with ``capture_i``, ``capture_q`` and
``bist_fail`` accepted by name and reason.

Synthesis: the lane has 18,477 cells, five more than release-7's 18,472.

The lane
--------

The lane was built with ``make filter_lane-final`` in main's build folder
from synthesis, and its final stage twice more, then its views by ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record``.

The clock tree step built a deeper tree than in release-7: the tree builder's
latency balancing against the two read-data clock gates' branches put 5
delay buffers ahead of the register tree, where release-7's had 3, and the
registers' mean arrival at placement's estimate rose from 2.142 to 2.338 ns.
Global route then read setup -1.076 ns (release-7: -0.436) and its repair
added 4,922 um2. The port registers' chain came out 10 buffers long, 0.049
ns before its target (release-7: 9 buffers, 0.030 ns after it)::

    Clock: 172 registers of clkport through 10 buffers at 2.069 to 2.108 ns, mean 2.090, against a target of 2.138 ns

First final stage (commit 62dd1ed's flow). The setup round resized 10 cells
(-0.001 ns to +0.182 ns at the routed budgets). The first hold round listed
54 endpoints, none of them ``window`` registers (release-7: 274, 136 of
them ``window``). Its ECO's router spent 40 minutes in iterations 21 to 64
and ended with 5 shorts on Metal5 and TopMetal1 over banks q0 and i1, where
the data nets of bank q1 cross both banks to its pins, and the stage
stopped::

    Hold ECO: the router left 5 violations (reports/hold_eco_drc.rpt)

A first change, which routed the named nets again from scratch twice, left 25
and then 29 violations, and was stopped. Fix (commit 105f825): an SRAM input
whose net a buffer drives to SRAM pins alone takes its delay cell in front
of that buffer, so that the net over the banks keeps its wires; the router's
iterations end at 20, and the nets that it leaves with violations are routed
again from scratch, at most twice. 9 of the 16 SRAM endpoints moved in front
of their buffers, and the round routed clean in about 4 minutes. The hold
rounds listed 54, 3 and 0 endpoints::

    Routed timing, final, budgets from the routed mean arrival: setup WNS 0.181 ns, TNS 0.000 ns, hold slow 0.136 ns, hold fast 0.060 ns
    Area 6_final: cells 313612 um2, macros 372722 um2, core 1268077 um2, utilization 54.1%

The stages' cell area (``scripts/area_breakdown.py``): 304,128 um2 after the
clock tree step (clock tree 5,220, hold cells 1,388), 309,050 after global
route, 312,619 after the route stage and 313,612 after the final stage, whose
hold cells take 831 um2.

.. list-table:: ``filter_lane`` in ``release-8``
   :header-rows: 1

   * - Figure
     - ``release-6``
     - ``release-7``
     - ``release-8``
   * - cells (um2), spares included
     - 311,627
     - 315,495
     - 313,612
   * - utilization with the SRAMs (specification: 53% +/- 1)
     - 53.97%
     - 54.27%
     - 54.1%
   * - stages: clock tree, global route, route, final (um2)
     - 302,727, 308,424, 310,611, 311,627
     - 302,803, 307,916, 311,288, 315,495
     - 304,128, 309,050, 312,619, 313,612
   * - final stage's hold rounds (endpoints)
     - 50, 13, 1
     - 274, 4, 0
     - 54, 3, 0
   * - setup, slow corner (sign-off)
     - +0.19632 ns
     - +0.242672 ns
     - +0.18137 ns
   * - hold, fast corner (sign-off)
     - +0.060805 ns
     - +0.063275 ns
     - +0.060348 ns
   * - power, workload / virus / virus at 0.5 (mW)
     - 35.669 / 64.158 / 55.124
     - 35.751 / 64.438 / 55.367
     - 35.657 / 64.37 / 55.429
   * - worst SRAM input, slow corner (sign-off)
     - 0.530175 ns
     - 0.5172 ns
     - 0.5328 ns, ``u_bank_q1`` ``A_DIN[22]``

Sign-off with ``--record`` ended ``SIGNOFF PASS filter_lane-workload: 30
passed``, and the same in ``virus`` and ``virus_half``. The static drop at
the virus reads 0.264%.

Why release-7's port registers needed delay cells
-------------------------------------------------

Sign-off counts the port budgets from a register clock pin nearest the mean
arrival, chosen at each corner; the flow's hold check reads the same pin
(``u_band_b.g_tap[0].u_tap_i.partial_high[18]`` at the fast corner in
release-7, with the same slack, +0.140 ns, at ``window[124]/D`` in both).
A hold check of a port input launches from that pin's early arrival and
captures at the port register's late one, so the two clock paths' full
on-chip variation, which share only the root buffer, stands against the
port path. In release-7's routed lane the ``window`` registers arrived 0.035
to 0.039 ns before the mean at both corners (placement's estimate: 0.102 ns
at the fast corner, 0.144 at the slow), since the register tree came out
faster once routed and the port chain slower. The chain's buffer count is
rounded to the arrival nearest its target, and there it landed 0.030 ns
after the target; here it landed 0.049 ns before it, and no port register
needed a delay cell. A rule that keeps the chain at or before its target was
tried (attempt B, from this run's placement): it chose the same chain here
and was stopped; it is not in the flow.

Attempts at the tree's depth
----------------------------

From this run's placement, ``-delay_buffer_derate 0`` and ``0.5`` and
``-no_insertion_delay`` in ``CTS_ARGS`` each gave the same 5 delay buffers
and a mean of 2.338 ns: the balancing that adds them is the one for clock
gates, which those flags do not reach. None went past the clock tree step.
Not tried: taking the read-data clock gates off the tree before it is built
and hanging them afterwards, as the port registers' gate is, so that the
register tree is not balanced against their branches.

The top
-------

The top was built on that lane's views by the same ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` command, from synthesis (its RTL list
holds the lane's). Sign-off with ``--record`` ended ``SIGNOFF PASS
delphinus_mod-workload: 31 passed``, and the same in ``virus`` and
``virus_half``.

.. list-table:: ``delphinus_mod`` in ``release-8``
   :header-rows: 1

   * - Figure
     - ``release-7``
     - ``release-8``
   * - cells (um2)
     - 399,242
     - 398,190
   * - setup, slow corner (sign-off)
     - +0.178069 ns
     - +0.21658 ns
   * - hold, fast corner (sign-off)
     - +0.067628 ns
     - +0.066294 ns
   * - power, workload / virus / virus at 0.5 (mW)
     - 204.709 / 342.743 / 310.128
     - 204.43 / 342.43 / 310.26
   * - static drop at the virus (sign-off)
     - 0.341%
     - 0.350%
   * - timed and excepted endpoints
     - 26,292 and 4,240
     - 26,300 and 4,256
   * - worst SRAM input, slow corner (sign-off)
     - 0.5399 ns
     - 0.5237 ns, ``u_sram1`` ``A_WEN``

Own checks
----------

From the same command, on this build:

- ``make scan-sim`` PASS at both levels (top: 21 chains, 10,276 flops,
  longest 593).
- ``make xcheck``, ``make reset-check`` and ``make mbist-sim`` (March C- over
  20 SRAMs in 2,578 cycles) PASS.
- ``make flat-timing`` PASS: slow corner setup +0.182 ns, hold +0.136 ns;
  fast corner hold +0.060 ns.
- ``make ir-sum`` PASS: 0.763% of VDD and 0.695% of VSS at 1.25 times the
  virus.
- ``make sram-share`` FAIL on its ``tool:`` row only: the pattern SRAMs read
  at half the edges show 24.95 to 25.03 pJ a read, as in every run before.
- ``make floorplan-check`` FAIL on the lane's utilization, 54.1%; its other
  five checks and all seven of the top pass.

Not run on this build: the spare trial, a second clean build at another
``THREADS``, and the ``--release`` runs. The build was main's, not a clean
clone.
