{
  "top": "l2tlb",
  "files": [
    "rtl/l2tlb_pkg.sv",
    "rtl/l2tlb_bank_pkg.sv",
    "rtl/l2tlb_clock_gate.sv",
    "rtl/l2tlb_sync_reset.sv",
    "rtl/l2tlb_retire_track.sv",
    "rtl/l2tlb_lookup_port.sv",
    "rtl/l2tlb_arbiter.sv",
    "rtl/l2tlb_response.sv",
    "rtl/l2tlb_axi_slave.sv",
    "rtl/l2tlb_config.sv",
    "rtl/l2tlb_fill_oldest.sv",
    "rtl/l2tlb_fill_walk_queue.sv",
    "rtl/l2tlb_fill_buffer.sv",
    "rtl/l2tlb_sram_256x128.sv",
    "rtl/l2tlb_sram_256x64.sv",
    "rtl/l2tlb_way.sv",
    "rtl/l2tlb_install.sv",
    "rtl/l2tlb_repl_log.sv",
    "rtl/l2tlb_bank.sv",
    "rtl/l2tlb_sweep.sv",
    "rtl/l2tlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.869565,
      "target_ns": 0.869565
    },
    {
      "port": "clk_axi",
      "period_ns": 1.73913,
      "target_ns": 1.73913
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2tlb_tb",
    "files": [
      "model/l2tlb_model.sv",
      "tb/l2tlb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=invalidate",
      "+test=rekey",
      "+test=review",
      "+test=buffer_full",
      "+test=axi",
      "+test=reset",
      "+test=reset +seed=7 +verilator+rand+reset+2",
      "+test=review +seed=3",
      "+test=placement"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/l2tlb_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/l2tlb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
