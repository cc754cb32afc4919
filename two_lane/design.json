{
  "top": "walnut_llr",
  "files": [
    "build/two_lane/source/rtl/walnut_llr_pkg.sv",
    "build/two_lane/source/rtl/clk_gate.sv",
    "build/two_lane/source/rtl/cmac_lane.sv",
    "build/two_lane/source/rtl/combiner_seq.sv",
    "build/two_lane/source/rtl/ctl_regs.sv",
    "build/two_lane/source/rtl/divider_stage.sv",
    "build/two_lane/source/rtl/event_counters.sv",
    "build/two_lane/source/rtl/jtag_tap.sv",
    "build/two_lane/source/rtl/llr_buffer.sv",
    "build/two_lane/source/rtl/llr_calc.sv",
    "build/two_lane/source/rtl/llr_egress.sv",
    "build/two_lane/source/rtl/llr_gen.sv",
    "build/two_lane/source/rtl/mbist_ctrl.sv",
    "build/two_lane/source/rtl/rst_sync.sv",
    "build/two_lane/source/rtl/sinr_unit.sv",
    "build/two_lane/source/rtl/smp_ingress.sv",
    "build/two_lane/source/rtl/sram_128x64.sv",
    "build/two_lane/source/rtl/sram_256x128.sv",
    "build/two_lane/source/rtl/sram_256x64.sv",
    "build/two_lane/source/rtl/sync_2ff.sv",
    "build/two_lane/source/rtl/walnut_llr.sv",
    "build/two_lane/source/rtl/wgt_loader.sv"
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
      "build/two_lane/source/tb/walnut_llr_reference.sv",
      "build/two_lane/source/tb/walnut_llr_tb.sv"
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
      "build/two_lane/source/flow/constraints/walnut_llr.sdc"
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
