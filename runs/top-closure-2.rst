top-closure-2: the top on the lane's final views, unfinished at the landing
==========================================================================

The top ran from synthesis at commit 8cca8e0's constraints (the 1.2 ns
transition limit) and the flow up to eb2274a, on the views of the lane's
layout ``closure-6``, at 3,905.28 x 1,954.26 um with the new grid. The first
start read the lane's views of its global route; when the routed lane's views
arrived, the floorplan and placement ran again on them, since the routed
lane's abstract shows wires in its west margin (its obstruction starts 1.8 um
from the edge, not 4.8 um). The top's global route now blocks both side
margins of every lane.

Synthesis gave 14,048 cells (12,798 without buffers and ties). The clock tree
met setup by 0.181 ns with hold +0.086 ns at the fast corner. Global routing
took 1,668 seconds for its first pass and ended after 60 extra iterations with
4 overflows (one on Metal2, one on Metal3, two on Metal5) in the strip around
the reader and the mapper, which the flow now allows for the detailed router
to clear. Repair after global routing was still running at this landing, so
there is no routed layout, no timing after global route and no sign-off of
this run.

Not checked: everything after the global route's first pass, including the
IR drop of the new grid, the DRC of the tap pins on the 5 nm grid and the
repeaters under the lanes' inputs in a routed layout.
