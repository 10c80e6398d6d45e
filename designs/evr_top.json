{
  "top": "evr_top",
  "files": [
    "build/eco/rtl/common/evr_clock_gate.sv",
    "build/eco/rtl/common/evr_config_crossing.sv",
    "build/eco/rtl/common/evr_reset_sync.sv",
    "build/eco/rtl/common/evr_ring_link.sv",
    "build/eco/rtl/common/evr_ring_node.sv",
    "build/eco/rtl/common/evr_sram_128x64.sv",
    "build/eco/rtl/common/evr_sram_256x64.sv",
    "build/eco/rtl/common/evr_status_crossing.sv",
    "build/eco/rtl/common/evr_sync.sv",
    "build/eco/rtl/slice/evr_edge_mirror.sv",
    "build/eco/rtl/slice/evr_edge_forward.sv",
    "build/eco/rtl/slice/evr_activity.sv",
    "build/eco/rtl/slice/evr_col_arbiter.sv",
    "build/eco/rtl/slice/evr_decision.sv",
    "build/eco/rtl/slice/evr_event_fifo.sv",
    "build/eco/rtl/slice/evr_refractory.sv",
    "build/eco/rtl/slice/evr_refractory_pair.sv",
    "build/eco/rtl/slice/evr_row_arbiter.sv",
    "build/eco/rtl/slice/evr_row_capture.sv",
    "build/eco/rtl/slice/evr_row_sync.sv",
    "build/eco/rtl/slice/evr_scrub.sv",
    "build/eco/rtl/slice/evr_slice.sv",
    "build/eco/rtl/slice/evr_slice_ring_node.sv",
    "build/eco/rtl/top/evr_event_port.sv",
    "build/eco/rtl/top/evr_merge_buffer.sv",
    "build/eco/rtl/top/evr_merge_node.sv",
    "build/eco/rtl/top/evr_merge_tree.sv",
    "build/eco/rtl/top/evr_time_base.sv",
    "build/eco/rtl/top/evr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "evr_top_tb",
    "files": [
      "build/eco/tb/evr_ref_pkg.sv",
      "build/eco/tb/evr_top_edge_pkg.sv",
      "build/eco/tb/evr_top_tb_strip.sv",
      "build/eco/tb/evr_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=stall",
      "+test=strip_edge",
      "+test=filters",
      "+test=scrub",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=backpressure",
      "+test=edge_settings",
      "+test=edge_windows_differ"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tb/evr_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "evr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/evr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_storm_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
