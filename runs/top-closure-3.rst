top-closure-3: the top's global route at a placement density of 0.42, stopped
============================================================================

The top ran from synthesis at commit 9374c78 with ``PLACE_DENSITY`` 0.42 in
place of 0.55 and at most 30 extra global-route iterations, on 8 threads, on
the lane's views of ``closure-6``. The aim was to spread the strip's cells,
since the global route of ``top-closure-2`` ended on 4 overflows after 60
extra iterations (27 minutes).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - clock tree, after repair
     - setup +0.282 ns, hold +0.094 ns fast, +0.161 ns slow
   * - global route, extra iteration 5
     - 88 congested global-route cells
   * - global route, extra iteration 15
     - 48 congested cells (39 horizontal, 9 upright), each over by 1 to 3 tracks
   * - global route, second round of iterations after NDRs were taken off
     - still iterating after 25 minutes; the run was stopped

The report of iteration 15 puts the overflows in two places:

- beside the west pins, 40 to 150 um inside the edge, at 130 to 260 um from
  the bottom, where the 129 through-bus inputs stand at 0.84 um (every second
  Metal3 track) and fan in to their registers;
- in a column at 1,470 to 1,612 um, the east end of the west SRAM pair, from
  the SRAMs' top edge up through the strip, where the traffic between the gap
  logic and the west half runs east and west above the SRAMs.

The upright layers were a quarter used (Metal2 37%, Metal4 24% in
``top-closure-2``) while Metal3 stood at 60%. A lower density did not cure
it: the congestion is in the east-west traffic, not in the cells' own pins.

Decided: the next run puts the west pins at 1.68 um (every fourth track) and
leaves the global router more of Metal3 at the top (adjustment 0.35 for 0.5),
keeps the density at 0.42 and bounds the extra iterations at 20. It also
starts from the lane's new views of ``closure-7``.

Not checked: everything after the global route. The run's layout was not
kept.
