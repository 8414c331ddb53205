// ==========================================================================
// reset_sync.sv
// Two-stage reset synchronizer with test bypass
// ==========================================================================

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n,
  output logic in_reset
);

  logic first_stage;
  logic second_stage;

  // Assertion is synchronized as well as release, so that every register
  // of the domain enters and leaves reset just after a clock edge.
  always_ff @(posedge clk) begin
    first_stage  <= async_rst_n;
    second_stage <= first_stage;
  end

  // Test bypass
  sg13g2_mux2_1 u_bypass (
    .A0 (second_stage),
    .A1 (async_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

  assign in_reset = ~rst_n;

endmodule
