// ==========================================================================
// gating_tb.sv
// Release 1.2 read enable and clock gate testbench
// ==========================================================================

`timescale 1ns / 1ps

module gating_tb;

  parameter int WATCHDOG_CYCLES = 200_000;

  // ==========================================================================
  // Function
  // ==========================================================================

  // The 1.1 testbench drives the block and compares every symbol with the
  // 1.1 model, from the case that +case and +cases name.
  combiner_equalizer_tb u_bench ();

  // ==========================================================================
  // Diversity ring reads
  // ==========================================================================

  diversity_read_check u_ring_check (
    .clk          (u_bench.clk),
    .rst_n        (u_bench.dut.u_delay_div.rst_n),
    .step         (u_bench.dut.u_delay_div.step),
    .delay        (u_bench.dut.u_delay_div.delay),
    .low_enable   (u_bench.dut.u_delay_div.u_bank_low.u_macro.B_MEN),
    .low_read     (u_bench.dut.u_delay_div.u_bank_low.u_macro.B_REN),
    .low_address  (u_bench.dut.u_delay_div.u_bank_low.u_macro.B_ADDR),
    .high_enable  (u_bench.dut.u_delay_div.u_bank_high.u_macro.B_MEN),
    .high_read    (u_bench.dut.u_delay_div.u_bank_high.u_macro.B_REN),
    .high_address (u_bench.dut.u_delay_div.u_bank_high.u_macro.B_ADDR)
  );

  // ==========================================================================
  // Settings chains
  // ==========================================================================

  settings_chain_check #(
    .NAME  ("frac chain"),
    .DEPTH (3),
    .WIDTH (8)
  ) u_frac_check (
    .clk      (u_bench.clk),
    .rst_n    (u_bench.dut.u_frac_delay.rst_n),
    .step     (u_bench.dut.u_frac_delay.step),
    .gate     (u_bench.dut.u_frac_delay.g_stages.u_gate.enable),
    .data_in  (u_bench.dut.u_frac_delay.data_in),
    .stage    (u_bench.dut.u_frac_delay.g_stages.stage),
    .data_out (u_bench.dut.u_frac_delay.data_out)
  );

  settings_chain_check #(
    .NAME  ("combiner chain"),
    .DEPTH (9),
    .WIDTH (29)
  ) u_combiner_check (
    .clk      (u_bench.clk),
    .rst_n    (u_bench.dut.u_combiner_delay.rst_n),
    .step     (u_bench.dut.u_combiner_delay.step),
    .gate     (u_bench.dut.u_combiner_delay.g_stages.u_gate.enable),
    .data_in  (u_bench.dut.u_combiner_delay.data_in),
    .stage    (u_bench.dut.u_combiner_delay.g_stages.stage),
    .data_out (u_bench.dut.u_combiner_delay.data_out)
  );

  settings_chain_check #(
    .NAME  ("equalizer chain"),
    .DEPTH (11),
    .WIDTH (7)
  ) u_equalizer_check (
    .clk      (u_bench.clk),
    .rst_n    (u_bench.dut.u_equalizer_delay.rst_n),
    .step     (u_bench.dut.u_equalizer_delay.step),
    .gate     (u_bench.dut.u_equalizer_delay.g_stages.u_gate.enable),
    .data_in  (u_bench.dut.u_equalizer_delay.data_in),
    .stage    (u_bench.dut.u_equalizer_delay.g_stages.stage),
    .data_out (u_bench.dut.u_equalizer_delay.data_out)
  );

  // ==========================================================================
  // Register clock gates
  // ==========================================================================

  register_gate_check u_gate_check (
    .clk              (u_bench.clk),
    .axi_clk          (u_bench.s_axi_aclk),
    .rst_n            (u_bench.rst_n),
    .axi_rst_n        (u_bench.s_axi_aresetn),
    .test_mode        (u_bench.test_mode),
    .scan_en          (u_bench.scan_en),
    .br_valid         (u_bench.br_valid),
    .awvalid          (u_bench.s_axi_awvalid),
    .awready          (u_bench.s_axi_awready),
    .awaddr           (u_bench.s_axi_awaddr),
    .wvalid           (u_bench.s_axi_wvalid),
    .wready           (u_bench.s_axi_wready),
    .wdata            (u_bench.s_axi_wdata),
    .wstrb            (u_bench.s_axi_wstrb),
    .arvalid          (u_bench.s_axi_arvalid),
    .arready          (u_bench.s_axi_arready),
    .araddr           (u_bench.s_axi_araddr),
    .rdata            (u_bench.s_axi_rdata),
    .rresp            (u_bench.s_axi_rresp),
    .enable           ({u_bench.dut.u_detector.u_result_gate.enable,
                        u_bench.dut.u_steering.u_state_gate.enable,
                        u_bench.dut.u_steering.u_difference_gate.enable,
                        u_bench.dut.u_steering.u_next_weight_gate.enable,
                        u_bench.dut.u_steering.u_sequence_gate.enable,
                        u_bench.dut.u_input.u_settings_gate.enable,
                        u_bench.dut.u_input.u_pending_gate.enable}),
    .control          (u_bench.dut.u_axi.control),
    .committed        (u_bench.dut.u_axi.committed),
    .settings         (u_bench.dut.u_input.settings),
    .pending_settings (u_bench.dut.u_input.pending_settings),
    .pending_reinit   (u_bench.dut.u_input.pending_reinit),
    .held_address     (u_bench.dut.u_axi.held_address),
    .held_data        (u_bench.dut.u_axi.held_data),
    .held_strobe      (u_bench.dut.u_axi.held_strobe),
    .windows          (u_bench.dut.u_steering.windows),
    .weight_amplitude (u_bench.dut.u_steering.weight_amplitude),
    .weight_phase     (u_bench.dut.u_steering.weight_phase),
    .weight_i         (u_bench.dut.u_steering.weight_i),
    .weight_q         (u_bench.dut.u_steering.weight_q),
    .power_0          (u_bench.dut.u_steering.power_0),
    .power_pos        (u_bench.dut.u_steering.power_pos),
    .power_neg        (u_bench.dut.u_steering.power_neg),
    .dispersion       (u_bench.dut.u_steering.dispersion),
    .total            (u_bench.dut.u_steering.total)
  );

  // The share of enabled edges is judged on the sign-off workload alone,
  // since the other cases crowd their commits and resets into short runs.
  // The two reset cases must hold the reset loads that the settings are
  // checked on.
  localparam real WORKLOAD_SHARE_PERCENT = 3.0;

  int register_gate_errors = 0;

  function automatic void finish_register_gates();
    string case_name;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    u_gate_check.finish(case_name == "workload" ? WORKLOAD_SHARE_PERCENT : 0.0);
    u_gate_check.summary();
    if (case_name == "axi_reset_settings" && (u_gate_check.reloads == 0 || u_gate_check.clears == 0)) begin
      $display("ERROR: register gates: %0d reloads in an AXI reset alone and %0d clears by both resets after power-up",
               u_gate_check.reloads, u_gate_check.clears);
      register_gate_errors++;
    end
    if (case_name == "core_reset_fill" && u_gate_check.commits_in_reset == 0) begin
      $display("ERROR: register gates: no commit taken by the load of a core reset");
      register_gate_errors++;
    end
    register_gate_errors += u_gate_check.error_count;
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  bit watchdog_fired = 0;
  int cycles         = 0;

  always @(posedge u_bench.clk) begin
    cycles++;
    if (cycles >= WATCHDOG_CYCLES && !watchdog_fired) begin
      watchdog_fired = 1;
      $display("ERROR: watchdog, no end of run within %0d cycles", WATCHDOG_CYCLES);
      $finish;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // The 1.1 testbench prints its own verdict and ends the run. Its error
  // count joins the checks here, so the last line judges both.
  final begin
    int errors;

    u_ring_check.summary();
    u_frac_check.summary();
    u_combiner_check.summary();
    u_equalizer_check.summary();
    finish_register_gates();

    errors = u_bench.error_count + u_ring_check.error_count + u_frac_check.error_count +
             u_combiner_check.error_count + u_equalizer_check.error_count + register_gate_errors +
             int'(watchdog_fired);

    // a checker that saw no step checked nothing
    if (u_ring_check.steps == 0 || u_frac_check.steps == 0 || u_combiner_check.steps == 0 ||
        u_equalizer_check.steps == 0) begin
      $display("ERROR: a checker saw no sample step");
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
  end

endmodule
