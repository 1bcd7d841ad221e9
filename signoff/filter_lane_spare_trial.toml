# Spare trial on the filter lane: a spare buffer put into a long net of a copy
# of the routed lane in metal only (make spare-trial, flow/lib/spare_trial.tcl).
# The same limits and settings as the lane's own configuration, and a [frozen]
# table that holds the base layers to the lane's final database. The trial is
# run with make spare-trial-signoff and is not released.
include = "signoff/filter_lane.limits.toml"
name = "filter_lane-spare-trial"
design = "designs/filter_lane.json"

[vars]
variant = "workload"

[files]
synth = "build/filter_lane/1_2_yosys.v"
odb = "build/filter_lane_spare_trial/6_final.odb"
gds = "build/filter_lane_spare_trial/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/filter_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/filter_lane/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/filter_lane/mbist.sdc"]

# Port drivers and loads, as at the top
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Port budgets, split from the top's paths across its strip
[[timing.port]]
name = ["win_*", "tbl_*", "bist_en", "bist_men", "bist_we", "bist_addr*", "bist_data", "bist_cmp", "bist_clear", "rst_n"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["bist_fail*"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["smp_*"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 17.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 17.5]

# Coefficient banks
# The platform's copy of the SRAM's Liberty gives A_DOUT a max_capacitance of "6.4e-14" in a
# picofarad library, a limit that no load meets. Read the kit's own release of the views, which
# gives 0.064 pF, the last load of the pin's tables, and differs in nothing else. Listed under
# [[timing.macro_pin]], the pins would be held to a set_max_capacitance on the whole design,
# which binds every cell output to 64 fF or lets A_DOUT drive past its tables.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Power of the throughput workload or of the virus
[power]
workload = "test=$variant"
from_ns = "activity_start_ns"
to_ns = "activity_end_ns"

# Feed points: the top's TopMetal1 to TopMetal2 vias on the lane's TopMetal1 pins,
# under the north bars and the south feed bars, kept where all four lanes have
# one, so that the drop along the lane's straps between the two rows counts at
# this level. Printed by scripts/power_sources.py from both levels' databases.
sources.VDD = [
  ["TopMetal1", 39.8, 26.0], ["TopMetal1", 39.8, 1293.7], ["TopMetal1", 39.8, 1316.7], ["TopMetal1", 89.8, 26.0],
  ["TopMetal1", 89.8, 1293.7], ["TopMetal1", 89.8, 1316.7], ["TopMetal1", 139.8, 26.0], ["TopMetal1", 139.8, 1293.7],
  ["TopMetal1", 139.8, 1316.7], ["TopMetal1", 189.8, 26.0], ["TopMetal1", 189.8, 1293.7], ["TopMetal1", 189.8, 1316.7],
  ["TopMetal1", 239.8, 26.0], ["TopMetal1", 239.8, 1293.7], ["TopMetal1", 239.8, 1316.7], ["TopMetal1", 289.8, 26.0],
  ["TopMetal1", 289.8, 1293.7], ["TopMetal1", 289.8, 1316.7], ["TopMetal1", 339.8, 26.0], ["TopMetal1", 339.8, 1293.7],
  ["TopMetal1", 339.8, 1316.7], ["TopMetal1", 389.8, 26.0], ["TopMetal1", 389.8, 1293.7], ["TopMetal1", 389.8, 1316.7],
  ["TopMetal1", 439.8, 26.0], ["TopMetal1", 439.8, 1293.7], ["TopMetal1", 439.8, 1316.7], ["TopMetal1", 489.8, 26.0],
  ["TopMetal1", 489.8, 1293.7], ["TopMetal1", 489.8, 1316.7], ["TopMetal1", 539.8, 26.0], ["TopMetal1", 539.8, 1293.7],
  ["TopMetal1", 539.8, 1316.7], ["TopMetal1", 589.8, 26.0], ["TopMetal1", 589.8, 1293.7], ["TopMetal1", 589.8, 1316.7],
  ["TopMetal1", 639.8, 26.0], ["TopMetal1", 639.8, 1293.7], ["TopMetal1", 639.8, 1316.7], ["TopMetal1", 689.8, 26.0],
  ["TopMetal1", 689.8, 1293.7], ["TopMetal1", 689.8, 1316.7], ["TopMetal1", 739.8, 26.0], ["TopMetal1", 739.8, 1293.7],
  ["TopMetal1", 739.8, 1316.7], ["TopMetal1", 789.8, 26.0], ["TopMetal1", 789.8, 1293.7], ["TopMetal1", 789.8, 1316.7],
  ["TopMetal1", 839.8, 26.0], ["TopMetal1", 839.8, 1293.7], ["TopMetal1", 839.8, 1316.7], ["TopMetal1", 889.8, 26.0],
  ["TopMetal1", 889.8, 1293.7], ["TopMetal1", 889.8, 1316.7],
]
sources.VSS = [
  ["TopMetal1", 14.8, 5.0], ["TopMetal1", 14.8, 1339.7], ["TopMetal1", 14.8, 1362.7], ["TopMetal1", 64.8, 5.0],
  ["TopMetal1", 64.8, 1339.7], ["TopMetal1", 64.8, 1362.7], ["TopMetal1", 114.8, 5.0], ["TopMetal1", 114.8, 1339.7],
  ["TopMetal1", 114.8, 1362.7], ["TopMetal1", 164.8, 5.0], ["TopMetal1", 164.8, 1339.7], ["TopMetal1", 164.8, 1362.7],
  ["TopMetal1", 214.8, 5.0], ["TopMetal1", 214.8, 1339.7], ["TopMetal1", 214.8, 1362.7], ["TopMetal1", 264.8, 5.0],
  ["TopMetal1", 264.8, 1339.7], ["TopMetal1", 264.8, 1362.7], ["TopMetal1", 314.8, 5.0], ["TopMetal1", 314.8, 1339.7],
  ["TopMetal1", 314.8, 1362.7], ["TopMetal1", 364.8, 5.0], ["TopMetal1", 414.8, 5.0], ["TopMetal1", 414.8, 1339.7],
  ["TopMetal1", 414.8, 1362.7], ["TopMetal1", 464.8, 5.0], ["TopMetal1", 464.8, 1339.7], ["TopMetal1", 464.8, 1362.7],
  ["TopMetal1", 514.8, 5.0], ["TopMetal1", 514.8, 1339.7], ["TopMetal1", 514.8, 1362.7], ["TopMetal1", 564.8, 5.0],
  ["TopMetal1", 614.8, 5.0], ["TopMetal1", 614.8, 1339.7], ["TopMetal1", 614.8, 1362.7], ["TopMetal1", 664.8, 5.0],
  ["TopMetal1", 664.8, 1339.7], ["TopMetal1", 664.8, 1362.7], ["TopMetal1", 714.8, 5.0], ["TopMetal1", 714.8, 1339.7],
  ["TopMetal1", 714.8, 1362.7], ["TopMetal1", 764.8, 5.0], ["TopMetal1", 764.8, 1339.7], ["TopMetal1", 764.8, 1362.7],
  ["TopMetal1", 814.8, 5.0], ["TopMetal1", 814.8, 1339.7], ["TopMetal1", 814.8, 1362.7], ["TopMetal1", 864.8, 5.0],
  ["TopMetal1", 864.8, 1339.7], ["TopMetal1", 864.8, 1362.7], ["TopMetal1", 914.8, 5.0], ["TopMetal1", 914.8, 1339.7],
  ["TopMetal1", 914.8, 1362.7],
]

# Unread inputs
[[allow]]
what = "unread_input"
names = ["test_mode", "win_sym[0]", "win_sym[1]", "win_sym[2]", "win_sym[3]", "win_sym[4]", "win_sym[5]", "win_sym[6]", "win_sym[7]"]
reason = "the I rail reads the window from symbol 1, so symbol 0's I byte is never used; test_mode belongs to the scan interface, and the lane has no test mux of its own"

# Test controls
[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test controls, held by case analysis in every mode and changed only between test phases"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after floorplan and stitches the chains after global placement"

# The change is in metal only: every cell of the routed lane stays as it was,
# in its place, fill too, and the ports, pins, outline and clock tree with it.
# Only the spare buffer's connections and the wires of the nets that it joins
# may differ, which logic allows as a buffer in a net.
[frozen]
start = "build/filter_lane/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "base_layers"]
