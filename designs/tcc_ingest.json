{
  "top": "tcc_ingest",
  "files": [
    "rtl/tcc_pkg.sv",
    "rtl/tcc_clock_gate.sv",
    "rtl/tcc_ingest.sv",
    "rtl/tcc_ingest_accept.sv",
    "rtl/tcc_ingest_compact.sv",
    "rtl/tcc_ingest_direction.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_sync_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tcc_tb",
    "files": [
      "rtl/tcc_bank_ram.sv",
      "rtl/tcc_event_ram.sv",
      "rtl/tcc_reset_sync.sv",
      "rtl/tcc_slice.sv",
      "rtl/tcc_slice_bank.sv",
      "rtl/tcc_slice_intake.sv",
      "rtl/tcc_top.sv",
      "rtl/tcc_top_axi.sv",
      "rtl/tcc_top_config_stage.sv",
      "rtl/tcc_top_buffer.sv",
      "rtl/tcc_top_counter.sv",
      "rtl/tcc_top_ingest_queue.sv",
      "rtl/tcc_top_ledger.sv",
      "rtl/tcc_top_merge.sv",
      "rtl/tcc_top_regs.sv",
      "rtl/tcc_top_slice_queue.sv",
      "rtl/tcc_top_tick.sv",
      "rtl/tcc_top_trigger.sv",
      "tb/tcc_ref_model.sv",
      "tb/tcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_ingest",
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=latency",
      "+test=resets",
      "+test=replay",
      "+test=gap_expiry",
      "+test=half_pairing",
      "+test=hazards",
      "+test=sweep",
      "+test=events",
      "+test=bank0_bursts +bursts=24",
      "+test=empty_cycles"
    ]
  },
  "macros": [],
  "flow": {
    "config": "flow/tcc_ingest/config.mk",
    "sdc": [
      "constraints/tcc_ingest.func.sdc"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tcc_ref_model.sv",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
