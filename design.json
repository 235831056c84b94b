{
  "top": "kpd_top",
  "files": [
    "rtl/kpd_sync.sv",
    "rtl/kpd_reset_sync.sv",
    "rtl/kpd_clock_gate.sv",
    "rtl/kpd_sram_256x64.sv",
    "rtl/kpd_sram_256x128.sv",
    "rtl/kpd_apb_slave.sv",
    "rtl/kpd_config_engine.sv",
    "rtl/kpd_config_port.sv",
    "rtl/kpd_fast.sv",
    "rtl/kpd_gather.sv",
    "rtl/kpd_harris_add.sv",
    "rtl/kpd_harris_hold.sv",
    "rtl/kpd_harris_tree.sv",
    "rtl/kpd_harris_multiply.sv",
    "rtl/kpd_harris_column.sv",
    "rtl/kpd_harris_response.sv",
    "rtl/kpd_harris_tensor.sv",
    "rtl/kpd_harris.sv",
    "rtl/kpd_lane_config.sv",
    "rtl/kpd_lane_ingress.sv",
    "rtl/kpd_line_store.sv",
    "rtl/kpd_record_fifo.sv",
    "rtl/kpd_lane_egress.sv",
    "rtl/kpd_record_region.sv",
    "rtl/kpd_nms.sv",
    "rtl/kpd_region_index.sv",
    "rtl/kpd_score.sv",
    "rtl/kpd_step_control.sv",
    "rtl/kpd_window.sv",
    "rtl/kpd_lane.sv",
    "rtl/kpd_pixel_edge.sv",
    "rtl/kpd_record_buffer.sv",
    "rtl/kpd_record_merge.sv",
    "rtl/kpd_top_egress.sv",
    "rtl/kpd_stripe_order.sv",
    "rtl/kpd_top_ingress.sv",
    "rtl/kpd_top_reset.sv",
    "rtl/kpd_top.sv"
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
      "tb/kpd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frameset",
      "+test=seam",
      "+test=backpressure +seed=3",
      "+test=order_error +seed=4",
      "+test=timeout +seed=6",
      "+test=resets +group=core +seed=11",
      "+test=resets +group=apb +seed=13",
      "+test=resets +group=stopped +seed=17"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kpd_model.py",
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
