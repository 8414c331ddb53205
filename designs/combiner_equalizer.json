{
  "top": "combiner_equalizer",
  "files": [
    "rtl/sdc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/step_delay.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/input_stage.sv",
    "rtl/delay_line.sv",
    "rtl/farrow_interp.sv",
    "rtl/branch_combiner.sv",
    "rtl/subband_detector.sv",
    "rtl/steering_controller.sv",
    "rtl/lms_equalizer.sv",
    "rtl/axi_regs.sv",
    "rtl/combiner_equalizer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "s_axi_aclk", "period_ns": 15.0, "target_ns": 15.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "combiner_equalizer_tb",
    "files": ["tb/combiner_equalizer_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=gaps",
      "+case=qam",
      "+case=delays",
      "+case=steering",
      "+case=steer_off",
      "+case=steer_fade",
      "+case=core_reset_fill",
      "+case=axi_reset_settings",
      "+case=axi",
      "+case=reinit",
      "+case=acquire"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/combiner_equalizer_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/stages.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_mbaud", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
