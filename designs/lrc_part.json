{
  "top": "lrc_part",
  "files": ["rtl/lib/lrc_sync.v", "rtl/lib/lrc_clock_gate.v", "rtl/lib/lrc_sram_32x46.v", "rtl/part/*.v", "rtl/lrc_part.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.937, "target_ns": 0.937}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lrc_tb",
    "files": ["rtl/lib/lrc_sram_64x64.v", "rtl/top/*.v", "rtl/lrc_top.v", "model/lrc_ref.sv", "tb/lrc_tb.sv"],
    "inc": [],
    "instance": "dut.u_part0",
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
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/lrc_part_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
