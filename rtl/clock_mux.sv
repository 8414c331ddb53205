// ==========================================================================
// clock_mux.sv
// Test clock selection for the AXI domain
// ==========================================================================

module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic muxed_clk
);

  // A library cell keeps the select point fixed for case analysis in the constraints
  sg13g2_mux2_1 u_mux (
    .A0 (functional_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (muxed_clk)
  );

endmodule
