{
  "top": "llc_bank",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.847, "target_ns": 0.847},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "llc_bank_tb",
    "files": ["tb/llc_tb_pkg.sv", "tb/llc_ref_model.sv", "tb/llc_array_model.sv", "tb/llc_ring_master.sv", "tb/llc_bank_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload", "+test=latency", "+test=core_reset", "+test=ring_reset",
      "+test=fill_evict", "+test=partial_write", "+test=subbank_stream", "+test=backpressure",
      "+test=ecc", "+test=regring", "+test=refresh_deadline", "+test=rowbuf_hazard"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/llc_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
