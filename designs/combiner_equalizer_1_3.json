{
  "top": "combiner_equalizer",
  "files": [
    "rtl/sdc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/release_1_3/core_reset_sync.sv",
    "rtl/release_1_3/mem_bist.sv",
    "rtl/release_1_2/step_delay.sv",
    "rtl/release_1_3/sram_2p_256x32.sv",
    "rtl/release_1_2/input_stage.sv",
    "rtl/release_1_3/delay_line.sv",
    "rtl/release_1_3/diversity_delay_line.sv",
    "rtl/release_1_2/farrow_interp.sv",
    "rtl/branch_combiner.sv",
    "rtl/release_1_2/subband_detector.sv",
    "rtl/release_1_2/steering_controller.sv",
    "rtl/lms_equalizer.sv",
    "rtl/release_1_3/axi_regs.sv",
    "rtl/release_1_3/combiner_equalizer.sv"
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
      "tb/release_1_1/combiner_equalizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/release_1_1/cases",
      "tests/cases/release_1_3"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +cases=tb/release_1_1/cases/",
      "+case=gaps +cases=tb/release_1_1/cases/",
      "+case=qam +cases=tb/release_1_1/cases/",
      "+case=delays +cases=tb/release_1_1/cases/",
      "+case=steering +cases=tb/release_1_1/cases/",
      "+case=steer_off +cases=tb/release_1_1/cases/",
      "+case=core_reset_fill +cases=tb/release_1_1/cases/",
      "+case=axi_reset_settings +cases=tb/release_1_1/cases/",
      "+case=axi +cases=tb/release_1_1/cases/",
      "+case=reinit +cases=tb/release_1_1/cases/",
      "+case=acquire +cases=tb/release_1_1/cases/",
      "+case=mbist +cases=tests/cases/release_1_3/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/combiner_equalizer_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/release_1_3.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/release_1_3/bist.sdc"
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
