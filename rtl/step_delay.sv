// ==========================================================================
// step_delay.sv
// Delay of a word by sample steps
// ==========================================================================

module step_delay #(
  parameter int DEPTH = 1,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             step,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (DEPTH == 0) begin : g_through

    assign data_out = data_in;

  end else begin : g_stages

    logic                        step_clk;
    logic [DEPTH-1:0][WIDTH-1:0] stage;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (step),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= '0;
      end else begin
        stage[0] <= data_in;
        for (int k = 1; k < DEPTH; k++) begin
          stage[k] <= stage[k-1];
        end
      end
    end

    assign data_out = stage[DEPTH-1];

  end

endmodule
