lane-area-6: the lane inside its utilization band, and the top on it
====================================================================

Run ``lane-area-6`` built the lane from nothing with the trial flow of the
record ``lane-area`` and the fault of ``lane-area-5`` mended (flow of commit
46fc461, branch ``lane-area``). Run ``top-area-1`` then built the top on
that lane. Both ran in a build folder of their own on this machine; the
layouts of ``closure-7`` and ``top-closure-7``, from which release 1.0 was
made, were left as they were.

The fault of ``lane-area-5``
----------------------------

Sign-off's electrical check failed ``lane-area-5`` on eight tied SRAM
bit-mask pins (0.665 ns against the SRAM Liberty's 0.5952 at the slow
corner). A probe of that final database listed, for each ``A_BIST_BM`` pin of
``u_bank_i0.u_macro``, the cell that drives it::

    A_BIST_BM[30] pin 1 351885 284970 net net1339 loads 9 drv u_bank_i0.u_macro_1340 sg13g2_tiehi 8640 151200
    A_BIST_BM[31] pin 1 363125 284970 net net1347 loads 9 drv long_net_buffer_88488 sg13g2_buf_8 23040 151200

The pins lie on the SRAM's north edge (y = 284.97 um), and the tie cells that
held them stood at x = 8 to 25 um, y = 151 um, at the SRAM's south-west
corner: ``share_tie_cells`` binned every tied pin by the origin of its
instance, which for an SRAM is that corner, and then moved each kept tie cell
to the mean of those origins. Each of these nets ran about 300 um around the
SRAM, and the route stage buffered one of them.

The change (commit 46fc461):

- ``share_tie_cells`` bins each pin by its own position (``getAvgXY``).
- The pins of a macro are binned apart from the cells' pins, and one tie cell
  holds at most four of them (``TIE_SHARE = 8 200 4`` in the lane's
  configuration: eight pins of cells a tie cell, 200 um bins, four SRAM pins).
- The sharing runs only where a level's configuration sets ``TIE_SHARE``. The
  top keeps the flow's one tie cell for each pin, as in ``top-closure-7``.

On ``closure-7``'s global placement the changed procedure kept 324 of the
2,165 tie cells, and the probe listed the tie cells of ``u_bank_i0``'s
bit-mask pins on the SRAM's north edge, each at the centre of its four pins
(for example ``A_BIST_BM[0]`` to ``[3]`` at x = 14.7 to 48.4 um, tie cell at
x = 31.5 um).

A full sign-off run of the virus on ``lane-area-5``'s layout (``signoff run
signoff/filter_lane.toml -D variant=virus``) passed 28 checks, DRC, LVS, IR
drop and power among them, and failed electrical, on the same eight pins, and
record, whose figures were still those of ``closure-7``.

``lane-area-6``
---------------

``make filter_lane-final filter_lane-routed-picture filter_lane-views
THREADS=6`` in the build folder of the trial, whose synthesis stamp was
missing, so that the whole lane was built again. It ran from 22:46 to 00:09
UTC (83 minutes).

.. list-table:: ``lane-area-6``, flow figures
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - TNS
     - Hold, slow / fast
   * - clock tree
     - +0.310 ns
     - 0
     - +0.249 / +0.098 ns
   * - global route
     - -0.312 ns
     - -2.644 ns
     - +0.220 / +0.100 ns
   * - routed, before the route stage's repair
     - +0.186 ns
     - 0
     - +0.052 / +0.030 ns
   * - final
     - +0.181 ns
     - 0
     - +0.088 / +0.032 ns

``share_tie_cells`` kept 323 tie cells for the 2,165 tied pins. The route
stage buffered 14 nets over a slew or capacitance limit and 20 clock nets
with register pins over 0.14 ns, found no path within 0.1 ns of a setup miss,
and routed 68 nets again.

In the route stage's first antenna round the router stayed at one violation
from its 9th to its 26th iteration, a short on TopMetal1 between ``net6757``
and ``clknet_5_18__leaf_read_clk_q`` (x = 374.7 um, y = 978.2 to
1,009.7 um), and cleared it in the 27th. Rounds 2 and 3 found no antenna
violation. While it was stuck, a second build folder routed the same global
route at 8 threads (run ``lane-area-7``) in case the short stayed; it was
stopped in its first detailed routing pass when ``lane-area-6`` ended.

The final database by master, the largest changes against ``closure-7``:

.. list-table::
   :header-rows: 1

   * - Cells
     - ``closure-7``
     - ``lane-area-6``
   * - ``sg13g2_tiehi``
     - 2,165 (15,713 um2)
     - 323 (2,344 um2)
   * - ``sg13g2_buf_16``
     - about 540 in the clock tree (about 24,400 um2)
     - 24 (1,089 um2)
   * - ``sg13g2_buf_4``
     -
     - 643 (9,333 um2)
   * - all standard cells
     - 342,883 um2
     - 311,919 um2

The floorplan check on the final database::

    PASS  utilization: 54.0% (311,919 um2 of cells and 372,722 um2 of macros over a core of 1,268,077 um2), target 53% within 1 points at this stage
    floorplan check: PASS, 6 checks passed, 0 failed

The utilization is 53.99%, at the top of the band: 0.01 point, about 120 um2
of cells, is left. A later repair that adds cells to this layout leaves the
band.

Sign-off of ``lane-area-6`` and the hold miss at a port
--------------------------------------------------------

``make signoff-runs SIGNOFF_LEVELS=filter_lane THREADS=2
SIGNOFF_FLAGS=--record``, one core a run beside the top's build, took about
an hour. Each of the three variants passed 28 checks and failed slack on one
hold path at the fast corner::

    fail hold/func/fast_1p32V_m40C: -0.005261 ns (at least 0), scan_in[0] to table_data[1]$_DFF_P_/SCD; 1 of 4767 endpoints miss, by 0.005261 ns in all

The path runs from the port through its port buffer to the first scan input
of a chain. Sign-off counts the port's budget from the registers' mean clock
arrival on the routed layout (``u_select.symbols_i[35]``'s clock pin,
0.8312 ns), where the flow still counted it from the reference pin that the
clock tree step had chosen (``low_fraction[6]``'s clock pin), so the flow
read +0.032 ns.

The final stage now checks hold with the budgets counted from the routed mean
and puts a delay cell in front of each endpoint under 0.02 ns (commits d2ead2f
and 1c03bd5; the implementation guide, Routing and repair). On
``lane-area-6``'s routed database, copied to another build folder, the final
stage ran again (``make filter_lane-final THREADS=3``, about 14 minutes)::

    Routed timing, final, budgets from the clock tree step: setup WNS 0.181 ns, TNS 0.000 ns, hold slow 0.088 ns, hold fast 0.032 ns
    Routed timing, final, budgets from the routed mean arrival: setup WNS 0.181 ns, TNS 0.000 ns, hold slow 0.088 ns, hold fast -0.008 ns
    Hold check: table_data[1]$_DFF_P_/SCD hold -0.0081 ns, setup 2.029 ns: listed
    Hold check: 1 endpoints under 0.02 ns listed
    Hold ECO: sg13g2_dlygate4sd3_1 hold_eco_1 in front of table_data[1]$_DFF_P_/SCD

The router's first pass in the new session found 34 violations around the
existing routes, and its third iteration ended with none. The cells grew by
16 um2 to 311,935 um2; the floorplan check still passes at 53.99%. Its final
report gives hold +0.058 ns at the fast corner against the clock tree step's
reference pin.

The sign-off command's SRAM share, tried again
----------------------------------------------

The open item ``sram-share`` (a fault of the sign-off command) was tried
again on release 1.0's top layout (``top-closure-7``), with signoff 1.6d, in a
power-only run of the workload (``signoff run signoff/delphinus_mod.toml -D
variant=workload -j 2 --only power``), followed by ``scripts/sram_share.py``
on its output::

    sram-share: all SRAMs: 200235 pJ for 7998 reads, 25.04 pJ a read; 49.634 pJ x reads = 396973 pJ, other states at most 2154 pJ
    sram-share: reads missing from the report: 6.559 mW, at most 6.631 mW with the other states' bound, of 240.156 mW

The four pattern SRAMs still read 25.03 to 25.04 pJ a read against the
Liberty's 49.63, as in run ``release-2``, so the item stays open.

The top on the new lane
-----------------------

The top's placement reads the lane's timing views, so a new lane means a new
top. Both top runs used 12 threads, with the lane's sign-off runs beside them
on one core each.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``top-closure-7`` (release 1.0)
     - ``top-area-1``
     - ``top-area-2``
   * - lane views
     - ``closure-7``
     - ``lane-area-6`` before the hold ECO
     - ``lane-area-6`` after the hold ECO
   * - clock tree, setup / hold fast
     - -0.617 / +0.090 ns
     - +0.028 / +0.091 ns
     - +0.200 / +0.094 ns
   * - global route, setup / TNS / hold fast
     - -0.250 / -2.508 / +0.076 ns
     - -0.349 / -12.178 / -0.001 ns
     - -0.111 / -1.541 / +0.077 ns
   * - as routed, setup / hold fast
     - -0.000 / +0.002 ns
     - +0.067 / +0.029 ns
     - +0.074 / +0.041 ns
   * - final, setup / hold fast
     - +0.058 / +0.008 ns
     - stopped
     - +0.294 / +0.042 ns; +0.266 / +0.056 ns with the budgets at the routed mean

``top-area-1`` was stopped in its route stage's antenna rounds once the
lane's hold ECO had changed the lane's views that it read.

``top-area-2`` (``make filter_lane-routed-picture filter_lane-views
delphinus_mod-final delphinus_mod-routed-picture delphinus_mod-views
THREADS=12``) built the lane's views after the ECO and the top from its
synthesis on. Its route stage's repair on the routed wires buffered 16 nets
over a slew or capacitance limit and 12 loaded nets on paths within 0.1 ns of
a setup miss, sized up 3 cells and routed 59 nets again. After its three
antenna rounds the top's repair of the nets that the new diodes load
buffered 14 nets along the strip and routed clean. The final stage's hold
check listed no endpoint under 0.02 ns, so the hold ECO left the database as
it was. The run reached the top's views 2 hours 33 minutes after it began.
Cells take 385,164 um2 (385,975 in ``top-closure-7``). ``make
floorplan-check`` on both final layouts::

    PASS  utilization: 54.0% (311,935 um2 of cells and 372,722 um2 of macros over a core of 1,268,077 um2), target 53% within 1 points at this stage
    floorplan check: PASS, 6 checks passed, 0 failed
    PASS  channels: widths 29.76 um, 29.76 um, 29.76 um
    floorplan check: PASS, 7 checks passed, 0 failed

The top's sign-off runs on this lane did not run before this state landed.

Sign-off of the lane after the hold ECO
---------------------------------------

``make signoff-runs SIGNOFF_LEVELS=filter_lane THREADS=2
SIGNOFF_FLAGS=--record`` on the mended layout (about 70 minutes, one core a
run beside the top's build) ended in each variant::

    SIGNOFF PASS filter_lane-virus: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

and wrote the lane's figures to ``runs/signoff.csv``. These runs held the
kit's extra DRC rules, since they were no release. ``make signoff-runs
SIGNOFF_LEVELS=filter_lane THREADS=2 SIGNOFF_FLAGS=--release`` then compared
its figures with that record and ended, in each variant::

    SIGNOFF PASS filter_lane-workload: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS filter_lane-virus: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS filter_lane-virus_half: 30 passed; not applicable: lock, frozen, rebuilt, levels

.. list-table:: The lane's sign-off figures
   :header-rows: 1

   * - Figure
     - ``closure-7`` (release 1.0)
     - ``lane-area-6``
   * - setup, slow corner
     - +0.134 ns
     - +0.181 ns
   * - hold, fast corner
     - +0.001 ns
     - +0.058 ns
   * - cells
     - 342,883 um2
     - 311,935 um2
   * - power, workload / virus / virus at 0.5
     - 44.8 / 74.8 / 65.7 mW
     - 36.0 / 64.8 / 55.5 mW
   * - IR drop under the virus, VDD / VSS
     - 0.33% / 0.36%
     - 0.286% (3.43 mV) / 0.310% (3.71 mV), against 0.4%
   * - DRC
     - 0
     - 0, 590 rules in the release runs; the kit's extra rules in the
       ``--record`` runs

The voltage maps of the virus run are ``filter_lane_ir_vdd.png`` and
``filter_lane_ir_vss.png``; the drop is largest in band A, the worst
points at its north end under bank Q0 (clock buffers at y = 752.6 and
755.5 um).
