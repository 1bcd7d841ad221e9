closure-1: lane at the frozen outline, stopped in detailed routing
===================================================================

The lane ran from synthesis at commit a1fd7b6 on 8 threads, at the outline of
RTL freeze (938.88 x 1,372.14 um), with the product split over two cycles,
TopMetal1 straps of 6 um, and the flow judging every stage at sign-off's
capacitance (1.12 times nominal at the slow corner, 0.88 times at the fast
one). Synthesis gave 18,502 cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - clock tree, after repair
     - +0.261
     - 0
     - +0.165
     - +0.051
   * - global route
     - -0.342
     - -1.014
     - +0.129
     - -0.086
   * - detailed route, extracted
     - -0.574
     - -2.959
     - -0.003
     - -0.012

The route stage's repair buffered 65 nets over a slew or capacitance limit and
14 groups of far clock pins, and routed 158 nets again. The router then stood
at 128 to 130 violations from its seventh to its tenth iteration, nearly all
shorts on TopMetal1 over bank I0 (x 375 to 409 um, y 192 to 215 um), and the
run was stopped there.

Cause
-----

The worst paths start at a tap's ``symbol_aligned`` register and end at its
``partial_high`` or ``partial_low`` register. Traced through the placement, the
path crosses bank I0 four times: the placer had drawn the symbol registers and
half of each multiplier down to the window registers in the port band, while
the coefficient side stays at the bank's pins in band A. Of band A's 1,604
named cells, 254 lay below bank I0. The same crossings fill TopMetal1 over the
bank, where the reroute stalled.

Fix
---

``anchors.tcl`` holds each tap's symbol registers in its band over the SRAM
slice that holds its coefficients during global placement, and the lane's
post-placement hook frees them. A trial placement of the same netlist
(scratch run, not committed) left 46 of band A's cells below the bank, and the
product paths left the top of the placed timing report, whose worst paths are
now the interpolation of band B (+0.07 ns with placement estimates). The next
run, ``closure-2``, uses it. Hold is now repaired to 0.1 ns.

Not checked: the layout of this run was not finished, so no sign-off ran on
it. The top's first run of this pass (``top-closure-1``) starts from its views,
which were written from its global route.
