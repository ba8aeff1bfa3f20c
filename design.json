{
  "top": "lyrebird_sch",
  "files": [
    "rtl/sch_pkg.sv",
    "rtl/sch_synchronizer.sv",
    "rtl/sch_reset_sync.sv",
    "rtl/sch_clock_gate.sv",
    "rtl/sch_ingress.sv",
    "rtl/sch_mapper.sv",
    "rtl/sch_enqueue.sv",
    "rtl/sch_memory.sv",
    "rtl/sch_queue.sv",
    "rtl/sch_window.sv",
    "rtl/sch_bank.sv",
    "rtl/sch_arbiter.sv",
    "rtl/sch_quantum.sv",
    "rtl/sch_registers.sv",
    "rtl/sch_shadow.sv",
    "rtl/lyrebird_sch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sch_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "cfg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "sch_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lyrebird_sch_tb",
    "files": [
      "tb/sch_model_pkg.sv",
      "tb/dram_checker.sv",
      "tb/lyrebird_sch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overload",
      "+test=latency+parity",
      "+test=random",
      "+test=sch_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=quantum+aged_phase",
      "+test=ordering+single_port_rate",
      "+test=refresh",
      "+test=bank_groups",
      "+test=rotation+batch_gap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sch_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lyrebird_sch_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
