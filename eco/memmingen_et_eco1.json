{
  "top": "memmingen_et",
  "files": [
    "build/eco1/project/rtl/et_pkg.sv",
    "build/eco1/project/rtl/et_sync.sv",
    "build/eco1/project/rtl/et_reset_sync.sv",
    "build/eco1/project/rtl/et_clock_gate.sv",
    "build/eco1/project/rtl/et_sram_256x32.sv",
    "build/eco1/project/rtl/et_sram_256x64.sv",
    "build/eco1/project/rtl/et_cordic.sv",
    "build/eco1/project/rtl/et_halfband.sv",
    "build/eco1/project/rtl/et_shaping.sv",
    "build/eco1/project/rtl/et_basis.sv",
    "build/eco1/project/rtl/et_polynomial.sv",
    "build/eco1/project/rtl/et_slew_limiter.sv",
    "build/eco1/project/rtl/et_capture.sv",
    "build/eco1/project/rtl/et_lms.sv",
    "build/eco1/project/rtl/et_regs.sv",
    "build/eco1/project/rtl/et_axi_bridge.sv",
    "build/eco1/project/rtl/memmingen_et.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_memmingen_et",
    "files": [
      "build/eco1/project/tb/tb_memmingen_et.sv"
    ],
    "inc": [
      "build/eco1/project/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=training",
      "+test=training_cut",
      "+test=training_phase",
      "+test=axi",
      "+test=spacing",
      "+test=resets",
      "+test=watchdog",
      "+test=datapath"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/et_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Interfacing an external Ethernet MAC/PHY to a MicroBlaze system on a Virtex-II FPGA, sections 2.6 and 3.2"
    ]
  }
}
