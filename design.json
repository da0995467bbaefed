{
  "top": "egc",
  "files": [
    "rtl/egc_config_pkg.sv",
    "rtl/egc.sv",
    "rtl/egc_acc.sv",
    "rtl/egc_bf16_round.sv",
    "rtl/egc_cfg.sv",
    "rtl/egc_clock_gate.sv",
    "rtl/egc_egress.sv",
    "rtl/egc_gather.sv",
    "rtl/egc_ingress.sv",
    "rtl/egc_lane_add.sv",
    "rtl/egc_merge.sv",
    "rtl/egc_park.sv",
    "rtl/egc_pipe.sv",
    "rtl/egc_regs.sv",
    "rtl/egc_sort.sv",
    "rtl/egc_sort_net4.sv",
    "rtl/egc_sram_park.sv",
    "rtl/egc_sram_runs.sv",
    "rtl/egc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "egc_tb",
    "files": [
      "models/*.sv",
      "tb/egc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=distinct",
      "+test=pairs",
      "+test=short",
      "+test=flush",
      "+test=backpressure",
      "+test=fp",
      "+test=registers",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_cfg",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+11",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/egc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/egc_func.sdc"
    ]
  },
  "goal": {
    "figure": "batch_cycles_vs_plan",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
