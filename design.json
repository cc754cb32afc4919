{
  "top": "walnut_llr",
  "files": [
    "rtl/walnut_llr_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/cmac_lane.sv",
    "rtl/combiner_seq.sv",
    "rtl/ctl_regs.sv",
    "rtl/divider_stage.sv",
    "rtl/event_counters.sv",
    "rtl/jtag_tap.sv",
    "rtl/llr_buffer.sv",
    "rtl/llr_calc.sv",
    "rtl/llr_egress.sv",
    "rtl/llr_gen.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/rst_sync.sv",
    "rtl/sinr_unit.sv",
    "rtl/smp_ingress.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/walnut_llr.sv",
    "rtl/wgt_loader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "walnut_llr_tb",
    "files": [
      "tb/walnut_llr_reference.sv",
      "tb/walnut_llr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=power_virus",
      "+test=modulations",
      "+test=group_limits",
      "+test=late_groups",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=tap",
      "+test=fifo_full",
      "+test=framing",
      "+test=mbist_axil",
      "+test=mbist_tap",
      "+test=events_phase"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/walnut_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/walnut_llr.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_re",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Lattice Reduction Aided Multiple Input Multiple Output Detection Algorithm Design For 5G Communication, sections 3.2 to 3.4 and 4.4",
      "3GPP TS 38.211, section 5.1"
    ]
  }
}
