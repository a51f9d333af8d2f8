{
  "top": "tcs_top",
  "files": [
    "rtl/tcs_clock_gate.sv",
    "rtl/tcs_sync.sv",
    "rtl/tcs_reset_sync.sv",
    "rtl/tcs_sram_64x64.sv",
    "rtl/tcs_ring_segment.sv",
    "rtl/tcs_link_input.sv",
    "rtl/tcs_cell_router.sv",
    "rtl/tcs_calibrator_lane.sv",
    "rtl/tcs_calibrator.sv",
    "rtl/tcs_histogram.sv",
    "rtl/tcs_buffer.sv",
    "rtl/tcs_selector.sv",
    "rtl/tcs_partition.sv",
    "rtl/tcs_crossing.sv",
    "rtl/tcs_pair.sv",
    "rtl/tcs_cutoff.sv",
    "rtl/tcs_frame.sv",
    "rtl/tcs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tcs_tb",
    "files": ["tb/tcs_model_pkg.sv", "tb/tcs_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=core_reset,load_idle",
      "+test=ring_reset,load_reset",
      "+test=ring_update,load_gap",
      "+test=lanes",
      "+test=ties,vote",
      "+test=sparse",
      "+test=enable",
      "+test=counter_reset",
      "+test=short,gap",
      "+test=buffer_fill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tcs_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "tcs_partition"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/tcs_top.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
