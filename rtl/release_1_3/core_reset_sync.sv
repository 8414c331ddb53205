// ==========================================================================
// core_reset_sync.sv
// Core reset synchronizer with a release hold and test bypass
// ==========================================================================

module core_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic hold,
  input  logic test_mode,
  output logic rst_n,
  output logic in_reset
);

  logic first_stage;
  logic second_stage;

  // The hold is the next state of the self-test's BUSY, so the core stays in
  // reset at every edge at which a test is running or ending. With no test
  // it is low and the release comes at the same edge as in reset_sync.
  always_ff @(posedge clk) begin
    first_stage  <= async_rst_n;
    second_stage <= first_stage & ~hold;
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
