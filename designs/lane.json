{
  "top": "kpd_lane",
  "files": [],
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
    "seconds": 30,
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
      "+test=abort"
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
