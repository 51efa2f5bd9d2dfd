{
  "top": "cse_top",
  "files": ["rtl/cse_sync.sv", "rtl/cse_check_enable.sv", "rtl/cse_reset_sync.sv", "rtl/cse_clock_gate.sv", "rtl/cse_clock_mux.sv", "rtl/cse_sram_256x64.sv", "rtl/cse_sram_256x48.sv", "rtl/pair_capture.sv", "rtl/row_merge.sv", "rtl/strip_store.sv", "rtl/window_table.sv", "rtl/bend_correlator.sv", "rtl/stub_builder.sv", "rtl/cse_pair.sv", "rtl/cse_sram_512x64.sv", "rtl/fcmd_decode.sv", "rtl/stub_merge.sv", "rtl/frame_select.sv", "rtl/frame_buffer.sv", "rtl/output_formatter.sv", "rtl/ring_controller.sv", "rtl/cse_top.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.316, "target_ns": 8.316},
    {"port": "clk_bx", "period_ns": 24.948, "target_ns": 24.948},
    {"port": "clk_ring", "period_ns": 100.0, "target_ns": 100.0},
    {"port": "clk_scan", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_bx_n", "active": "low"}, {"port": "rst_ring_n", "active": "low"}],
  "bench": {
    "top": "cse_top_tb",
    "files": ["tb/cse_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top_*"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=resync", "+test=resync_close", "+test=ring", "+test=ring_core", "+test=ring_ring", "+test=resets", "+test=scan_hold", "+test=ring_reset_pass", "+test=core_reset_answer", "+test=scan_session"]
  },
  "spec": "doc/interface.rst",
  "model": "model/top_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "cse_pair"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/cse_top/config.mk", "sdc": ["constraints/cse_top_func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
