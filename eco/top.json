{
  "top": "kpd_top",
  "files": [
    "build/eco/tree/rtl/kpd_sync.sv",
    "build/eco/tree/rtl/kpd_reset_sync.sv",
    "build/eco/tree/rtl/kpd_clock_gate.sv",
    "build/eco/tree/rtl/kpd_sram_256x64.sv",
    "build/eco/tree/rtl/kpd_sram_256x128.sv",
    "build/eco/tree/rtl/kpd_apb_slave.sv",
    "build/eco/tree/rtl/kpd_config_engine.sv",
    "build/eco/tree/rtl/kpd_config_port.sv",
    "build/eco/tree/rtl/kpd_fast.sv",
    "build/eco/tree/rtl/kpd_gather.sv",
    "build/eco/tree/rtl/kpd_harris_add.sv",
    "build/eco/tree/rtl/kpd_harris_hold.sv",
    "build/eco/tree/rtl/kpd_harris_tree.sv",
    "build/eco/tree/rtl/kpd_harris_multiply.sv",
    "build/eco/tree/rtl/kpd_harris_column.sv",
    "build/eco/tree/rtl/kpd_harris_response.sv",
    "build/eco/tree/rtl/kpd_harris_tensor.sv",
    "build/eco/tree/rtl/kpd_harris.sv",
    "build/eco/tree/rtl/kpd_lane_config.sv",
    "build/eco/tree/rtl/kpd_lane_ingress.sv",
    "build/eco/tree/rtl/kpd_line_store.sv",
    "build/eco/tree/rtl/kpd_record_fifo.sv",
    "build/eco/tree/rtl/kpd_lane_egress.sv",
    "build/eco/tree/rtl/kpd_record_region.sv",
    "build/eco/tree/rtl/kpd_nms.sv",
    "build/eco/tree/rtl/kpd_region_index.sv",
    "build/eco/tree/rtl/kpd_score.sv",
    "build/eco/tree/rtl/kpd_step_control.sv",
    "build/eco/tree/rtl/kpd_window.sv",
    "build/eco/tree/rtl/kpd_lane.sv",
    "build/eco/tree/rtl/kpd_pixel_edge.sv",
    "build/eco/tree/rtl/kpd_record_buffer.sv",
    "build/eco/tree/rtl/kpd_record_merge.sv",
    "build/eco/tree/rtl/kpd_top_egress.sv",
    "build/eco/tree/rtl/kpd_stripe_order.sv",
    "build/eco/tree/rtl/kpd_top_ingress.sv",
    "build/eco/tree/rtl/kpd_top_reset.sv",
    "build/eco/tree/rtl/kpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kpd_top_tb",
    "files": [
      "build/eco/tree/tb/kpd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/tree/tests/cases",
      "+test=frameset +cases=build/eco/tree/tests/cases",
      "+test=seam +cases=build/eco/tree/tests/cases",
      "+test=backpressure +seed=3 +cases=build/eco/tree/tests/cases",
      "+test=order_error +seed=4 +cases=build/eco/tree/tests/cases",
      "+test=timeout +seed=6 +cases=build/eco/tree/tests/cases",
      "+test=resets +group=core +seed=11 +cases=build/eco/tree/tests/cases",
      "+test=resets +group=apb +seed=13 +cases=build/eco/tree/tests/cases",
      "+test=resets +group=stopped +seed=17 +cases=build/eco/tree/tests/cases",
      "+test=arc +cases=build/eco/tree/tests/cases"
    ]
  },
  "spec": "build/eco/tree/doc/interface.rst",
  "model": "build/eco/tree/model/kpd_model.py",
  "macros": [
    "kpd_lane",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/kpd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpix_per_s",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
