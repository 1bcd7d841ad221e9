Constraints
===========

Delphinus-MOD is timed in three modes at each level, ``func``, ``shift`` and
``mbist``, with one SDC file for each mode and one for the implementation flow.
This page lists the files, the clocks and the port budgets, and derives the
budgets that the requirements leave to the design: the test ports, the
functional ports in shift mode and every port of the lane.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - Contents
   * - ``constraints/common.sdc``
     - both levels
     - clock uncertainty, 5% derates, port drivers and loads
   * - ``constraints/LEVEL/budgets.sdc``
     - the three mode files of its level
     - port budgets, asynchronous inputs and the clock crossing
   * - ``constraints/LEVEL/func.sdc``, ``shift.sdc``, ``mbist.sdc``
     - sign-off
     - the mode's clocks and case analysis, then ``budgets.sdc``
   * - ``constraints/LEVEL/flow.sdc``
     - the implementation flow
     - the functional clocks and budgets, with ``scan_en`` and ``test_mode``
       left free

The flow copies its SDC into its results folder, so ``flow.sdc`` sources no
file of the project and repeats the functional budgets in full. If you change
a budget, change it in ``budgets.sdc`` and in ``flow.sdc`` of the same level.

Every SDC names only ports and clocks. Sign-off reads the layout flat, with the
lanes and SRAMs as macros, so a module's pins would match nothing there.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``scan_en``
     - ``test_mode``
     - ``mbist_mode``
   * - ``func``
     - 7.5 ns
     - 40 ns
     - 0
     - 0
     - free
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1
     - 1
     - 0
   * - ``mbist``
     - 7.5 ns
     - 40 ns
     - 0
     - 0
     - 1
   * - flow
     - 7.5 ns
     - 40 ns
     - free
     - free
     - free

The lane has only ``clk`` and no ``mbist_mode``. Its modes hold ``scan_en`` and
``test_mode`` as the top's do.

``mbist_mode`` is left free in ``func`` mode, where the implementation plan
holds it at 0. The pin is asynchronous and can rise at any time in functional
operation to start a memory test. Held at a constant in every mode, its
synchronizer would start no path, so its bound would match nothing and the
crossing check would find no synchronizer to verify. Free in ``func`` mode, it
is bounded like the resets, and its two-stage synchronizer is checked.

Both clocks have 0.23 ns of setup and 0.05 ns of hold uncertainty in every
mode. Cells and nets are derated by 5% early and late, on clock and data paths
alike. Every input, the clock ports included, is driven by ``sg13g2_buf_2``
and every output loads 20 fF.

Port budgets count from the clock's mean arrival at the registers. Each budget
file takes the clock with ``at_mean_arrival`` from the sign-off helper, which
names no reference pin before the clock tree is built and the register nearest
the mean arrival after it. In the flow, source ``flow.sdc`` again once the tree
is built, with ``clock_tree_built`` set, so that the budgets follow the tree.
At the top the lanes are macros, so the mean runs over the top's own
registers; flat timing reads the SDC as the top's views resolve it, so that
it counts from the same register (Implementation, section Flat timing).

Top-level budgets
-----------------

The functional budgets are the requirements'. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, ``mbist``
     - ``shift``
   * - ``thru_in_data``, ``thru_in_valid``
     - ``clk``
     - 4.1 ns in
     - 4.1 ns in
   * - ``thru_out_data``, ``thru_out_valid``
     - ``clk``
     - 3.0 ns out
     - 3.0 ns out
   * - ``dac_data``, ``dac_valid``
     - ``clk``
     - 3.4 ns out
     - 3.4 ns out
   * - ``trig_in``
     - ``clk``
     - 2.7 ns in
     - 2.7 ns in
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 18 ns in
     - 18 ns in
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 18 ns out
     - 18 ns out
   * - ``scan_in``, ``scan_out``, chains 0 to 3 and 5 to 20
     - ``clk``
     - 3.0 ns in and out
     - 16 ns in and out
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``reg_clk``
     - 16 ns in and out
     - 16 ns in and out
   * - ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 3.0 ns out
     - 16 ns out
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - held
     - held
   * - ``rst_n``, ``reg_rst_n``, ``mbist_mode``
     - ``clk``, ``reg_clk`` for ``reg_rst_n``
     - 7.5 ns bound
     - 7.5 ns bound

The delays outside a functional port do not depend on the clock period, so
in shift mode every functional port keeps its budget in nanoseconds, against
the 40 ns clock.

The scan and memory test ports face a tester, which sets its strobes as a share
of its clock period. They get 40% of the period of their clock outside the
block, in and out: 16 ns at 25 MHz and 3.0 ns at 7.5 ns. That leaves 60% inside,
at least 4.27 ns after uncertainty, for the wire from a lane's chain end to the
south pins. Chain 4 holds the ``reg_clk`` registers, so its ports are on
``reg_clk``. The ``func`` and ``mbist`` modes time the scan ports too, since
the last flop of a chain also drives ``scan_out`` in functional operation.

In the flow SDC, ``scan_en`` and ``test_mode`` have an input delay of 0 on
``clk``. Both are static while the clocks run, so each may take the whole
period, and the flow repairs hold on the shift paths that they open.

Asynchronous inputs and the crossing
------------------------------------

``rst_n``, ``reg_rst_n`` and ``mbist_mode`` are asynchronous. Each enters
through a two-stage synchronizer, and in test mode the tester holds the resets
still while the clocks run, so each is bounded by ``set_max_delay 7.5
-ignore_clock_latency`` and has no hold check (``set_false_path -hold``).

Each of the three also has an input delay of 0, on ``clk`` for ``rst_n`` and
``mbist_mode`` and on ``reg_clk`` for ``reg_rst_n``, the clock of the domain
whose synchronizer it enters first. The delay is not a budget. Without it the
paths start on no clock, and OpenSTA's ``check_setup`` lists the first stage
of the ``mbist_mode`` synchronizer as an unconstrained endpoint even though
the bound times it. With it the bound replaces the setup check of every path
from these inputs, and sign-off reports them as timed by ``set_max_delay``
alone, with no port budget.

The register port crosses between ``clk`` and ``reg_clk`` through a toggle
handshake. The toggles pass two-stage synchronizers, and the address, write
data and read data are held while a toggle is in flight, so one functional core
period of 7.5 ns bounds every path between the clocks in either direction,
with ``-ignore_clock_latency`` and no hold check. The clocks are not put in
clock groups, which would remove the bound.

SRAM output limit
-----------------

The SRAM's Liberty in the flow's platform gives ``A_DOUT`` a
``max_capacitance`` of ``"6.4e-14"`` in a library whose unit is the
picofarad, so no load meets it. The kit's own release of the same views
gives 0.064 pF, the last load of the pin's delay tables, and differs from
the platform's copy in that line only. Sign-off reads the kit's release for
every SRAM at both levels (the ``lib`` of its ``[[macro]]``), so every
``A_DOUT`` pin is held to 64 fF. The flow reads run-time copies of the
platform's views with the same value.

The limit is not given to ``[[timing.macro_pin]]``, which holds a listed pin
to a ``set_max_capacitance`` on the whole design. At 0.064 pF that design
limit would bind every cell output too, whose own limits start at 0.3 pF, and
on the placed databases 552 cell outputs of the lane and about 2,300 of the
top exceed it. Any larger value would let ``A_DOUT`` drive loads beyond its
tables.

Lane budgets
------------

Every lane input is registered at its port and every output comes from a
register, so each lane port path is a single cycle of 7.5 ns split between the
top and the lane. The split follows the wire that the top has to drive. The
planning figure for a buffered wire is 0.75 ns/mm at the slow corner, from an
``sg13g2_buf_4`` every 0.5 mm on the flow's signal wire (0.33 ns a stage into
about 100 fF, with 1 kohm of wire). A register's clock-to-output is about
0.35 ns and a scan flop's setup about 0.4 ns there.

.. list-table:: Top's share of each lane path
   :header-rows: 1

   * - Path
     - Longest wire
     - Top's delay
     - Top's budget
     - Lane's budget, less 0.23 ns
   * - window, offset, fraction (``win_``), from the broadcast register
     - 1.9 mm
     - 0.35 + 1.43 + 0.09 = 1.9 ns
     - 4.0 ns in
     - 3.27 ns
   * - table write (``tbl_``), from the register bank
     - 1.9 mm
     - 1.9 ns
     - 4.0 ns in
     - 3.27 ns
   * - MBIST command (``bist_`` inputs), from the engine
     - 1.9 mm
     - 1.9 ns
     - 4.0 ns in
     - 3.27 ns
   * - reset (``rst_n``), from the core reset synchronizer
     - 1.9 mm and two buffer levels
     - 2.5 ns
     - 4.0 ns in
     - 3.27 ns
   * - samples (``smp_``), to the sample registers at the east end
     - 3.7 mm
     - 2.78 + 0.14 + 0.4 = 3.3 ns
     - 5.0 ns out
     - 2.27 ns
   * - fail flags (``bist_fail``), to the engine
     - 1.9 mm
     - 1.43 + 0.07 + 0.4 = 1.9 ns
     - 4.0 ns out
     - 3.27 ns

The 1.9 mm is the wire from the centre of the strip to the far corner of lane 0
or lane 3, and the 3.7 mm the wire from lane 0 to the east end. The top's
budget leaves it about 2 ns over its estimated delay for detours in the crowded
strip and for clock skew between the levels. The lane's share then covers a
port buffer and a register: at most about 0.7 ns for an input (buffer, wire,
setup) and 0.65 ns for an output (clock-to-output, buffer), and the reset's
tree of about four levels to 2,000 flops takes about 1.9 ns with its recovery
time. The minimum delays are 0, as at the top.

The lane's scan ports connect straight to the top's scan pins. Their budget is
the top's tester budget plus 1.5 ns for the strip (1.9 mm at 0.75 ns/mm): 4.5 ns
at 7.5 ns and 17.5 ns in shift mode. In shift mode the lane's functional ports
keep their budgets in nanoseconds, as the top's do.

The lane's budgets are not locked limits. Flat timing across both levels is the
final check that the split holds.

Checking the files
------------------

Sign-off reads the mode files from the project's root. To hold them to the
limits before routing, run the early check on the lane's global placement and
on the top's synthesized netlist::

    signoff run signoff/filter_lane.toml --early build/filter_lane/3_3_place_gp.odb
    signoff run signoff/delphinus_mod.toml --early build/delphinus_mod/1_2_yosys.v

It reads every mode at every corner with ideal clocks, and checks the derates,
budgets, drivers and loads against the limits, that nothing is unconstrained
and that every exception has a reason and is no blanket. At the top it judges
the paths into the lanes once the lane's timing views are built. CI runs both.

Read in OpenSTA on a placed database with the chains stitched, ``check_setup``
finds no unconstrained endpoint and no input without a delay at either level,
in every mode and in the flow. Before the chains are stitched it lists the scan
outputs that the lanes drive at the top, which only an early run allows.
