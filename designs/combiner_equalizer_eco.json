{
  "top": "combiner_equalizer",
  "files": [
    "build/eco/src/rtl/sdc_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/step_delay.sv",
    "build/eco/src/rtl/sram_2p_256x32.sv",
    "build/eco/src/rtl/input_stage.sv",
    "build/eco/src/rtl/delay_line.sv",
    "build/eco/src/rtl/diversity_delay_line.sv",
    "build/eco/src/rtl/farrow_interp.sv",
    "build/eco/src/rtl/branch_combiner.sv",
    "build/eco/src/rtl/subband_detector.sv",
    "build/eco/src/rtl/steering_controller.sv",
    "build/eco/src/rtl/lms_equalizer.sv",
    "build/eco/src/rtl/axi_regs.sv",
    "build/eco/src/rtl/combiner_equalizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "combiner_equalizer_tb",
    "files": [
      "build/eco/src/tb/combiner_equalizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +cases=build/eco/src/tests/cases/",
      "+case=gaps +cases=build/eco/src/tests/cases/",
      "+case=qam +cases=build/eco/src/tests/cases/",
      "+case=delays +cases=build/eco/src/tests/cases/",
      "+case=steering +cases=build/eco/src/tests/cases/",
      "+case=steer_off +cases=build/eco/src/tests/cases/",
      "+case=steer_fade +cases=build/eco/src/tests/cases/",
      "+case=core_reset_fill +cases=build/eco/src/tests/cases/",
      "+case=axi_reset_settings +cases=build/eco/src/tests/cases/",
      "+case=axi +cases=build/eco/src/tests/cases/",
      "+case=reinit +cases=build/eco/src/tests/cases/",
      "+case=acquire +cases=build/eco/src/tests/cases/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/combiner_equalizer_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eco.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbaud",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
