{
  "top": "kpd_lane",
  "files": [
    "rtl/kpd_clock_gate.sv",
    "rtl/kpd_fast.sv",
    "rtl/kpd_gather.sv",
    "rtl/kpd_harris_add.sv",
    "rtl/kpd_harris_tree.sv",
    "rtl/kpd_harris_multiply.sv",
    "rtl/kpd_harris_hold.sv",
    "rtl/kpd_harris.sv",
    "rtl/kpd_harris_column.sv",
    "rtl/kpd_harris_response.sv",
    "rtl/kpd_harris_tensor.sv",
    "rtl/kpd_lane.sv",
    "rtl/kpd_lane_config.sv",
    "rtl/kpd_lane_egress.sv",
    "rtl/kpd_lane_ingress.sv",
    "rtl/kpd_line_store.sv",
    "rtl/kpd_nms.sv",
    "rtl/kpd_record_fifo.sv",
    "rtl/kpd_record_region.sv",
    "rtl/kpd_region_index.sv",
    "rtl/kpd_score.sv",
    "rtl/kpd_sram_256x128.sv",
    "rtl/kpd_sram_256x64.sv",
    "rtl/kpd_step_control.sv",
    "rtl/kpd_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kpd_lane_tb",
    "files": [
      "tb/kpd_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=throughput",
      "+test=seam_pair",
      "+test=basic_left",
      "+test=basic_right",
      "+test=levels",
      "+test=dense",
      "+test=table",
      "+test=registers",
      "+test=reset",
      "+test=abort",
      "+test=near"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kpd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/kpd_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpix_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
