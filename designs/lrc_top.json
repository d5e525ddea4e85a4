{
  "top": "lrc_top",
  "files": ["rtl/lib/*.v", "rtl/part/*.v", "rtl/lrc_part.v", "rtl/top/*.v", "rtl/lrc_top.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lrc_tb",
    "files": ["model/lrc_ref.sv", "tb/lrc_tb.sv"],
    "inc": [],
    "plusargs": {
      "workload": "+test=workload",
      "latency48": "+test=latency48",
      "mixed": "+test=mixed",
      "credits": "+test=credits",
      "hits": "+test=hits",
      "stride": "+test=stride",
      "release": "+test=release",
      "full": "+test=full",
      "core_reset": "+test=core_reset",
      "ring_reset": "+test=ring_reset",
      "settings": "+test=settings",
      "first_write": "+test=first_write"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/lrc_ref.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_32x46", "lrc_part"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/lrc_top_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_load", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
