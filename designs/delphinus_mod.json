{
  "top": "delphinus_mod",
  "files": [
    "rtl/dm_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_copy.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/thru_bus.sv",
    "rtl/reg_port.sv",
    "rtl/reg_bank.sv",
    "rtl/mbist_engine.sv",
    "rtl/pattern_reader.sv",
    "rtl/symbol_mapper.sv",
    "rtl/symbol_fifo.sv",
    "rtl/symbol_timing.sv",
    "rtl/symbol_path.sv",
    "rtl/lane_select.sv",
    "rtl/lane_tap.sv",
    "rtl/lane_band.sv",
    "rtl/lane_output.sv",
    "rtl/filter_lane.sv",
    "rtl/delphinus_mod.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "reg_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "delphinus_mod_tb",
    "files": ["tb/delphinus_mod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=virus", "+test=virus_half", "+test=formats", "+test=offset_rates", "+test=slips",
                 "+test=loops", "+test=registers", "+test=resets", "+test=reset_write", "+test=trigger",
                 "+test=mbist"]
  },
  "spec": "doc/specification.rst",
  "model": "model/delphinus_mod.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "filter_lane"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/delphinus_mod/config.mk",
    "sdc": ["constraints/delphinus_mod/flow.sdc"]
  },
  "goal": {"figure": "bench_sample_rate_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
