{
  "top": "kpd_top",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/kpd_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/kpd_top.sdc"]},
  "goal": {"figure": "bench_gpix_per_s", "claimed": 2.0},
  "lineage": {"kind": "own", "documents": []}
}
