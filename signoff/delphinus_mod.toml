# Delphinus-MOD sign-off
include = "signoff/delphinus_mod.limits.toml"
name = "delphinus_mod-$variant"
design = "designs/delphinus_mod.json"
# The kit's extra DRC rules run flat on one thread each. On this 7.6 mm2 die the
# front-end group and the latch-up rules LU.c and LU.c1 ran past two and a half
# hours (runs top-closure-5 and top-closure-7), against a default time-out of
# three hours for a large die: give every tool three times its time-out.
patience = 3

[vars]
variant = "workload"
lane_views = "build/filter_lane"

[files]
synth = "build/delphinus_mod/1_2_yosys.v"
odb = "build/delphinus_mod/6_final.odb"
gds = "build/delphinus_mod/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/delphinus_mod/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/delphinus_mod/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/delphinus_mod/mbist.sdc"]

# Functional ports in shift mode, at their functional budgets
[[timing.port]]
name = ["thru_in_*"]
modes = ["shift"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["thru_out_*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["dac_*"]
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["trig_in"]
modes = ["shift"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 18.0]

# Test ports, at 40% of their clock's period in every mode
[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*", "mbist_done", "mbist_fail"]
output_pct = [0.0, 40.0]

# Pattern SRAMs
# The platform's copy of the SRAM's Liberty gives A_DOUT a max_capacitance of "6.4e-14" in a
# picofarad library, a limit that no load meets. Read the kit's own release of the views, which
# gives 0.064 pF, the last load of the pin's tables, and differs in nothing else. Listed under
# [[timing.macro_pin]], the pins would be held to a set_max_capacitance on the whole design,
# which binds every cell output to 64 fF or lets A_DOUT drive past its tables.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Filter lanes, hardened at their own level
[[macro]]
name = "filter_lane"
lef = "$lane_views/filter_lane.lef"
gds = "build/filter_lane/6_final.gds"
lib = { slow = "$lane_views/filter_lane_slow.lib", typical = "$lane_views/filter_lane_typ.lib", fast = "$lane_views/filter_lane_fast.lib" }
report = "build/signoff/filter_lane-$variant/report.json"

# Power of the throughput workload or of the virus
[power]
workload = "test=$variant"
from_ns = "activity_start_ns"
to_ns = "activity_end_ns"

# Supply taps: the centres of the ten TopMetal2 tap pins at the die's north and
# south edges that taps.tcl places. Printed by scripts/power_sources.py from both
# levels' databases.
sources.VDD = [
  ["TopMetal2", 392.065, 1960.82], ["TopMetal2", 1176.19, 1.0], ["TopMetal2", 1960.32, 1960.82], ["TopMetal2", 2744.45, 1.0],
  ["TopMetal2", 3528.575, 1960.82],
]
sources.VSS = [
  ["TopMetal2", 392.065, 1.0], ["TopMetal2", 1176.19, 1960.82], ["TopMetal2", 1960.32, 1.0], ["TopMetal2", 2744.45, 1960.82],
  ["TopMetal2", 3528.575, 1.0],
]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted at once and released through a two-stage reset synchronizer in each domain that it clears, and the core reset then through one register beside each group of registers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets, which the tester holds inactive while it shifts"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_toggle", "u_reg_port.ack_toggle"]
reason = "request and acknowledge toggles, each taken through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.read_hold"]
reason = "request and read data, held while their toggle is in flight and taken only on the synchronized toggle"

# Memory test pin
[[crossing]]
scheme = "synchroniser"
from = ["mbist_mode"]
reason = "asynchronous pin, taken through a two-stage synchronizer before the engine reads it"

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

# Planted faults
[[fault]]
patch = "tests/faults/mbist_stuck_bit.patch"
fails = "bench"
