{
  "top": "l2tlb",
  "files": [
    "build/eco/src/rtl/l2tlb_pkg.sv",
    "build/eco/src/rtl/l2tlb_bank_pkg.sv",
    "build/eco/src/rtl/l2tlb_clock_gate.sv",
    "build/eco/src/rtl/l2tlb_sync_reset.sv",
    "build/eco/src/rtl/l2tlb_retire_track.sv",
    "build/eco/src/rtl/l2tlb_lookup_port.sv",
    "build/eco/src/rtl/l2tlb_arbiter.sv",
    "build/eco/src/rtl/l2tlb_response.sv",
    "build/eco/src/rtl/l2tlb_axi_slave.sv",
    "build/eco/src/rtl/l2tlb_config.sv",
    "build/eco/src/rtl/l2tlb_fill_oldest.sv",
    "build/eco/src/rtl/l2tlb_fill_walk_queue.sv",
    "build/eco/src/rtl/l2tlb_fill_buffer.sv",
    "build/eco/src/rtl/l2tlb_sram_256x128.sv",
    "build/eco/src/rtl/l2tlb_sram_256x64.sv",
    "build/eco/src/rtl/l2tlb_way.sv",
    "build/eco/src/rtl/l2tlb_install.sv",
    "build/eco/src/rtl/l2tlb_repl_log.sv",
    "build/eco/src/rtl/l2tlb_bank.sv",
    "build/eco/src/rtl/l2tlb_sweep.sv",
    "build/eco/src/rtl/l2tlb.sv"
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
      "build/eco/src/model/l2tlb_model.sv",
      "build/eco/src/tb/l2tlb_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
  "model": "build/eco/src/model/l2tlb_model.sv",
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
