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

    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

    logic                        chain_clk;
    logic [DEPTH-1:0][WIDTH-1:0] stage;
    logic [COUNT_WIDTH-1:0]      in_flight;
    logic                        change;
    logic                        shift;

    // The chain moves only while a word that differs from its neighbour is
    // on its way. in_flight counts the steps that the newest such word still
    // needs to reach the output, so every stage is equal when it is zero and
    // a shift would load the values already held.
    assign change = data_in != stage[0];
    assign shift  = step && (change || in_flight != '0);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shift),
      .test_enable (scan_en),
      .gated_clk   (chain_clk)
    );

    always_ff @(posedge chain_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage     <= '0;
        in_flight <= '0;
      end else begin
        stage[0] <= data_in;
        for (int k = 1; k < DEPTH; k++) begin
          stage[k] <= stage[k-1];
        end

        if (change) begin
          in_flight <= COUNT_WIDTH'(DEPTH - 1);
        end else begin
          in_flight <= in_flight - 1'b1;
        end
      end
    end

    assign data_out = stage[DEPTH-1];

  end

endmodule
