closure-2 to closure-5: anchored symbol registers, and global routing at the edge
=================================================================================

Three runs of the lane tried to keep each tap's multiplier on one side of its
bank, after ``closure-1`` had found the product paths crossing bank I0 four
times. Each held the taps' ``symbol_held`` and ``symbol_aligned`` registers at
fixed spots during global placement (``anchors.tcl`` after the grid, freed
after global placement), and each ran on 6 threads from synthesis with hold
repaired to 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Anchors
     - Clock tree WNS (ns)
     - Global route
   * - ``closure-2``
     - 1f04e4b
     - both bands, over each tap's SRAM slice
     - +0.306
     - failed, 1,633 overflow (1,452 on Metal4 over banks Q0 and I1)
   * - ``closure-3``
     - 2dfc743
     - aligned registers over the slice, held registers in the east column
     - +0.223
     - stopped at the 55th extra iteration, 119 congested tiles at the 20th
       rising to 745 at the 50th
   * - ``closure-4``
     - a0a4e80
     - band A only, over its slices
     - +0.270
     - stopped at the 55th extra iteration, 1,026 congested tiles at the 40th

A trial placement with both bands anchored had moved band A's cells off the
port band (46 of 1,604 below bank I0, against 254 free). But every anchored
register pulls its fan-in across a bank instead: the window's wires to the
symbol registers, the table data to the banks' pins on their far edges and
the band sums back to the port band already share the few tracks that cross a
bank, since Metal4 is closed over the banks and only Metal5 and TopMetal1
remain. In ``closure-4`` the congested tiles lay over bank I0 (y 150 to
300 um) on the symbol wires of both bands and the table data.

The anchors were dropped. The lane keeps the free placement of ``closure-1``,
whose global route converges, and the flow's transition limit of 1.2 ns is
meant to leave the repair after routing fewer nets to reroute. The product
paths' crossing of bank I0 stays, and the setup miss with it; a floorplan with
the banks' pins facing the port band, or the symbol and table wires given
their own tracks across the banks, would be the next attempt.

closure-5: without anchors
--------------------------

The lane then ran as ``closure-1`` had, without anchors, with the flow's
transition limit of 1.2 ns and hold repaired to 0.1 ns (commit efb7799, 8
threads). The clock tree met setup (+0.301 ns, hold +0.101 ns fast) with
about the same cells as ``closure-1`` (22,506 against 22,642). Global routing
came down to 6 congested tiles at the 25th extra iteration and then rose
again, to 186 at the 40th, and the run was stopped. ``closure-1`` had
converged on nearly the same netlist, so the lane's global routing was at the
edge of its capacity across the banks. The 6 um TopMetal1 straps of this pass
take a fifth of the TopMetal1 tracks there (6 of 15 in each 50 um against 4),
so the straps went back to 4 um (run ``closure-6``), which the grid's trial
gave 0.32% of drop against the lane's 0.4% share.
