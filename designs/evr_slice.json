{
  "top": "evr_slice",
  "files": [
    "build/eco/rtl/common/evr_sync.sv",
    "build/eco/rtl/common/evr_reset_sync.sv",
    "build/eco/rtl/common/evr_clock_gate.sv",
    "build/eco/rtl/common/evr_sram_256x64.sv",
    "build/eco/rtl/common/evr_sram_128x64.sv",
    "build/eco/rtl/common/evr_ring_link.sv",
    "build/eco/rtl/common/evr_config_crossing.sv",
    "build/eco/rtl/common/evr_status_crossing.sv",
    "build/eco/rtl/common/evr_ring_node.sv",
    "build/eco/rtl/slice/evr_row_sync.sv",
    "build/eco/rtl/slice/evr_row_arbiter.sv",
    "build/eco/rtl/slice/evr_row_capture.sv",
    "build/eco/rtl/slice/evr_col_arbiter.sv",
    "build/eco/rtl/slice/evr_refractory_pair.sv",
    "build/eco/rtl/slice/evr_refractory.sv",
    "build/eco/rtl/slice/evr_edge_mirror.sv",
    "build/eco/rtl/slice/evr_edge_forward.sv",
    "build/eco/rtl/slice/evr_activity.sv",
    "build/eco/rtl/slice/evr_scrub.sv",
    "build/eco/rtl/slice/evr_decision.sv",
    "build/eco/rtl/slice/evr_event_fifo.sv",
    "build/eco/rtl/slice/evr_slice_ring_node.sv",
    "build/eco/rtl/slice/evr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "evr_slice_tb",
    "files": ["build/eco/tb/evr_ref_pkg.sv", "build/eco/tb/evr_pixel_die.sv", "build/eco/tb/evr_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=full_rate",
      "+test=latency",
      "+test=reservation",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=unsolicited",
      "+test=scrub",
      "+test=ring",
      "+test=filters",
      "+test=test_mode",
      "+test=window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tb/evr_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/evr_slice.sdc"]},
  "goal": {"figure": "bench_half_rows_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
