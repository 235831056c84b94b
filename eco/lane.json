{
  "top": "kpd_lane",
  "files": [
    "build/eco/tree/rtl/kpd_clock_gate.sv",
    "build/eco/tree/rtl/kpd_fast.sv",
    "build/eco/tree/rtl/kpd_gather.sv",
    "build/eco/tree/rtl/kpd_harris_add.sv",
    "build/eco/tree/rtl/kpd_harris_tree.sv",
    "build/eco/tree/rtl/kpd_harris_multiply.sv",
    "build/eco/tree/rtl/kpd_harris_hold.sv",
    "build/eco/tree/rtl/kpd_harris.sv",
    "build/eco/tree/rtl/kpd_harris_column.sv",
    "build/eco/tree/rtl/kpd_harris_response.sv",
    "build/eco/tree/rtl/kpd_harris_tensor.sv",
    "build/eco/tree/rtl/kpd_lane.sv",
    "build/eco/tree/rtl/kpd_lane_config.sv",
    "build/eco/tree/rtl/kpd_lane_egress.sv",
    "build/eco/tree/rtl/kpd_lane_ingress.sv",
    "build/eco/tree/rtl/kpd_line_store.sv",
    "build/eco/tree/rtl/kpd_nms.sv",
    "build/eco/tree/rtl/kpd_record_fifo.sv",
    "build/eco/tree/rtl/kpd_record_region.sv",
    "build/eco/tree/rtl/kpd_region_index.sv",
    "build/eco/tree/rtl/kpd_score.sv",
    "build/eco/tree/rtl/kpd_sram_256x128.sv",
    "build/eco/tree/rtl/kpd_sram_256x64.sv",
    "build/eco/tree/rtl/kpd_step_control.sv",
    "build/eco/tree/rtl/kpd_window.sv"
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
      "build/eco/tree/tb/kpd_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=throughput +cases=build/eco/tree/tests/cases",
      "+test=seam_pair +cases=build/eco/tree/tests/cases",
      "+test=basic_left +cases=build/eco/tree/tests/cases",
      "+test=basic_right +cases=build/eco/tree/tests/cases",
      "+test=levels +cases=build/eco/tree/tests/cases",
      "+test=dense +cases=build/eco/tree/tests/cases",
      "+test=table +cases=build/eco/tree/tests/cases",
      "+test=registers +cases=build/eco/tree/tests/cases",
      "+test=reset +cases=build/eco/tree/tests/cases",
      "+test=abort +cases=build/eco/tree/tests/cases",
      "+test=near +cases=build/eco/tree/tests/cases",
      "+test=arc +cases=build/eco/tree/tests/cases"
    ]
  },
  "spec": "build/eco/tree/doc/interface.rst",
  "model": "build/eco/tree/model/kpd_model.py",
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
