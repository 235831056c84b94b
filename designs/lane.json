{
  "top": "kpd_lane",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/kpd_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["constraints/kpd_lane.sdc"]},
  "goal": {"figure": "bench_gpix_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
