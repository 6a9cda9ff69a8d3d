{
  "top": "lualaba_nne",
  "files": [
    "rtl/nne_pkg.sv",
    "rtl/nne_clock_gate.sv",
    "rtl/nne_clock_mux.sv",
    "rtl/nne_reset_sync.sv",
    "rtl/nne_sram_256x64.sv",
    "rtl/nne_tile.sv",
    "rtl/nne_ingress.sv",
    "rtl/nne_feedback.sv",
    "rtl/nne_axil.sv",
    "rtl/nne_profile_loader.sv",
    "rtl/nne_clock_reset.sv",
    "rtl/lualaba_nne.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "lualaba_nne_tb",
    "files": [
      "tb/lualaba_nne_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_load",
      "+test=idle",
      "+test=weight_switch",
      "+test=sram_halves",
      "+test=cfg_reset",
      "+test=core_reset",
      "+test=gaps",
      "+test=pruned",
      "+test=axil_errors",
      "+test=rmw_reset",
      "+test=cfg_reset_handshake"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nne_model.py",
  "macros": [
    "fakeram_256x64",
    "nne_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/lualaba_nne.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Area-Efficient Hardware Parallelization of Neural Network CD Equalizers for 4x200 Gb/s PAM4 CWDM4 Systems"
    ]
  }
}
