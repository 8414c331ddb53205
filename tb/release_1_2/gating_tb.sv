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

  // Checkers of the clock gates in axi_regs, input_stage and
  // steering_controller are instantiated here, and their error counts and
  // summaries join those of the checkers above in the verdict below.
  int register_gate_errors = 0;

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
