// ==========================================================================
// farrow_interp.sv
// Cubic Farrow interpolator with matching main delay
// ==========================================================================

module farrow_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        scan_en,

  input  logic [23:0] diversity_in,
  input  logic [23:0] older_in,
  input  logic        hold_in,
  input  logic        refill_in,
  input  logic [23:0] main_in,
  input  logic [7:0]  frac,
  input  logic        live_in,

  output logic [23:0] diversity_out,
  output logic [23:0] main_out,
  output logic        live_out
);

  localparam int LATENCY = 6;

  logic                   step_clk;
  logic [7:0]             frac_1;
  logic [7:0]             frac_2;
  logic [7:0]             frac_3;
  logic [LATENCY-1:0]     live_stage;
  logic [LATENCY:0][23:0] main_stage;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // settings and live flag
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      frac_1     <= '0;
      frac_2     <= '0;
      frac_3     <= '0;
      live_stage <= '0;
    end else begin
      frac_1     <= frac;
      frac_2     <= frac_1;
      frac_3     <= frac_2;
      live_stage <= {live_stage[LATENCY-2:0], live_in};
    end
  end

  assign live_out = live_stage[LATENCY-1];

  // The main branch is one sample later than the interpolator output
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_stage <= '0;
    end else begin
      main_stage[0] <= main_in;
      for (int k = 1; k <= LATENCY; k++) begin
        main_stage[k] <= main_stage[k-1];
      end
    end
  end

  assign main_out = main_stage[LATENCY];

  // in-phase part in bits 23:12, quadrature in 11:0
  for (genvar part = 0; part < 2; part++) begin : g_part

    logic signed [11:0] newest;
    logic signed [11:0] older;
    logic signed [11:0] tap_0;
    logic signed [11:0] tap_1;
    logic signed [11:0] tap_2;
    logic signed [11:0] tap_3;
    logic signed [11:0] point_1;
    logic signed [11:0] point_2;
    logic signed [11:0] point_3;

    logic signed [15:0] a3_1;
    logic signed [15:0] a2_1;
    logic signed [15:0] a1_1;
    logic signed [14:0] a0_1;

    logic signed [24:0] product_2;
    logic signed [16:0] h1_2;
    logic signed [15:0] a1_2;
    logic signed [14:0] a0_2;

    logic signed [25:0] product_3;
    logic signed [17:0] h2_3;
    logic signed [14:0] a0_3;

    logic signed [26:0] product_4;
    logic signed [18:0] h3_4;

    logic signed [31:0] scaled_5;
    logic signed [15:0] shifted_6;
    logic signed [11:0] result_6;

    assign newest = diversity_in[12*part +: 12];
    assign older  = older_in[12*part +: 12];

    // Older points under the delay of this sample. A rise of one keeps the
    // points of the sample before, and a fall or a jump takes the second
    // read. The newest point is always the first read, because after a rise
    // of one that read is the word the sample before used.
    always_comb begin
      if (hold_in) begin
        point_1 = tap_1;
        point_2 = tap_2;
        point_3 = tap_3;
      end else if (refill_in) begin
        point_1 = older;
        point_2 = tap_0;
        point_3 = tap_1;
      end else begin
        point_1 = tap_0;
        point_2 = tap_1;
        point_3 = tap_2;
      end
    end

    // The history also shifts on the steps before the first sample after a
    // reset. The delay line gives zeros there, which stand for vd at a
    // negative index.
    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_0 <= '0;
        tap_1 <= '0;
        tap_2 <= '0;
        tap_3 <= '0;
        a3_1  <= '0;
        a2_1  <= '0;
        a1_1  <= '0;
        a0_1  <= '0;
      end else begin
        tap_0 <= newest;
        tap_1 <= point_1;
        tap_2 <= point_2;
        tap_3 <= point_3;
        a3_1  <= -16'(newest) + 16'sd3 * point_1 - 16'sd3 * point_2 + 16'(point_3);
        a2_1  <= 16'sd3 * newest - 16'sd6 * point_1 + 16'sd3 * point_2;
        a1_1  <= -16'sd2 * newest - 16'sd3 * point_1 + 16'sd6 * point_2 - 16'(point_3);
        a0_1  <= 15'sd6 * point_1;
      end
    end

    // Horner steps
    assign product_2 = a3_1 * $signed({1'b0, frac_1});
    assign product_3 = h1_2 * $signed({1'b0, frac_2});
    assign product_4 = h2_3 * $signed({1'b0, frac_3});

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        h1_2     <= '0;
        a1_2     <= '0;
        a0_2     <= '0;
        h2_3     <= '0;
        a0_3     <= '0;
        h3_4     <= '0;
        scaled_5 <= '0;
      end else begin
        h1_2     <= 17'(a2_1) + 17'((product_2 + 25'sd128) >>> 8);
        a1_2     <= a1_1;
        a0_2     <= a0_1;
        h2_3     <= 18'(a1_2) + 18'((product_3 + 26'sd128) >>> 8);
        a0_3     <= a0_2;
        h3_4     <= 19'(a0_3) + 19'((product_4 + 27'sd128) >>> 8);
        scaled_5 <= h3_4 * 32'sd10923 + 32'sd32768;
      end
    end

    // gain 1/6 and saturation
    assign shifted_6 = 16'(scaled_5 >>> 16);

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        result_6 <= '0;
      end else if (shifted_6 > 16'sd2047) begin
        result_6 <= 12'h7ff;
      end else if (shifted_6 < -16'sd2048) begin
        result_6 <= 12'h800;
      end else begin
        result_6 <= 12'(shifted_6);
      end
    end

    assign diversity_out[12*part +: 12] = result_6;

  end

endmodule
