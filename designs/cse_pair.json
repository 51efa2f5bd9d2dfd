{
  "top": "cse_pair",
  "files": ["rtl/cse_sync.sv", "rtl/cse_check_enable.sv", "rtl/cse_reset_sync.sv", "rtl/cse_clock_gate.sv", "rtl/cse_clock_mux.sv", "rtl/cse_sram_256x64.sv", "rtl/cse_sram_256x48.sv", "rtl/pair_capture.sv", "rtl/row_merge.sv", "rtl/strip_store.sv", "rtl/window_table.sv", "rtl/bend_correlator.sv", "rtl/stub_builder.sv", "rtl/cse_pair.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.316, "target_ns": 8.316},
    {"port": "clk_bx", "period_ns": 24.948, "target_ns": 24.948},
    {"port": "clk_scan", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_bx_n", "active": "low"}],
  "bench": {
    "top": "cse_pair_tb",
    "files": ["tb/cse_pair_tb.sv"],
    "inc": [],
    "data": ["tests/cases/pair_*"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=order", "+test=label_limit", "+test=config", "+test=reset_core", "+test=reset_bx", "+test=reset_random", "+test=label_limit_race", "+test=window_race", "+test=scan_session"]
  },
  "spec": "doc/interface.rst",
  "model": "model/pair_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/cse_pair/config.mk", "sdc": ["constraints/cse_pair_func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
