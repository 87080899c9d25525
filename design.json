{
  "top": "llc_bank",
  "files": [
    "rtl/llc_bank.v",
    "rtl/llc_buffer_track.v",
    "rtl/llc_cdc_handshake.v",
    "rtl/llc_clock_gate.v",
    "rtl/llc_completion_buffer.v",
    "rtl/llc_error_counters.v",
    "rtl/llc_group_edge.v",
    "rtl/llc_issue_scheduler.v",
    "rtl/llc_line_ram.v",
    "rtl/llc_plru.v",
    "rtl/llc_plru_ram.v",
    "rtl/llc_read_path.v",
    "rtl/llc_refresh.v",
    "rtl/llc_register_ring.v",
    "rtl/llc_request_input.v",
    "rtl/llc_request_queue.v",
    "rtl/llc_reset_sync.v",
    "rtl/llc_return_buffer.v",
    "rtl/llc_ring_node.v",
    "rtl/llc_row_buffer.v",
    "rtl/llc_row_tags.v",
    "rtl/llc_secded40_dec.v",
    "rtl/llc_secded40_enc.v",
    "rtl/llc_secded72_dec.v",
    "rtl/llc_secded72_enc.v",
    "rtl/llc_sync_2ff.v",
    "rtl/llc_tag_outcome.v",
    "rtl/llc_tag_pipe.v",
    "rtl/llc_tag_ram.v",
    "rtl/llc_tag_sweep.v",
    "rtl/llc_tag_write_queue.v",
    "rtl/llc_write_buffer.v",
    "rtl/llc_write_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.847,
      "target_ns": 0.847
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llc_bank_tb",
    "files": [
      "tb/llc_tb_pkg.sv",
      "tb/llc_ref_model.sv",
      "tb/llc_scoreboard.sv",
      "tb/llc_array_model.sv",
      "tb/llc_ring_master.sv",
      "tb/llc_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=fill_evict",
      "+test=partial_write",
      "+test=subbank_stream",
      "+test=backpressure",
      "+test=ecc",
      "+test=regring",
      "+test=refresh_deadline",
      "+test=rowbuf_hazard"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/llc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
