{
  "top": "filter_lane",
  "files": [
    "rtl/dm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/lane_select.sv",
    "rtl/lane_tap.sv",
    "rtl/lane_band.sv",
    "rtl/lane_output.sv",
    "rtl/filter_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "filter_lane_tb",
    "files": ["tb/filter_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=vectors", "+test=mbist", "+test=workload", "+test=virus", "+test=virus_half", "+test=reset_inputs"]
  },
  "spec": "doc/specification.rst",
  "model": "model/delphinus_mod.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/filter_lane/config.mk",
    "sdc": ["constraints/filter_lane/flow.sdc"]
  },
  "goal": {"figure": "bench_lane_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
