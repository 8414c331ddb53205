// ==========================================================================
// branch_combiner.sv
// Main gain, diversity weight and window position
// ==========================================================================

module branch_combiner
  import sdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        scan_en,

  input  logic [23:0] main_in,
  input  logic [23:0] diversity_in,
  input  logic        live_in,
  input  logic [11:0] main_gain,
  input  logic        steer_en,
  input  logic [7:0]  phase_step,
  input  logic [7:0]  amp_step,

  input  logic [12:0] weight_i,
  input  logic [12:0] weight_q,
  input  logic        weight_busy,

  output logic [11:0] c_i,
  output logic [11:0] c_q,
  output logic        live_out,
  output logic        integrate,
  output logic        window_last,
  output logic        steer_en_out,
  output logic [7:0]  phase_step_out,
  output logic [7:0]  amp_step_out
);

  localparam int LATENCY = 2;
  localparam int PERIOD  = WINDOW_SAMPLES + SETTLE_SAMPLES;

  logic               step_clk;
  logic [11:0]        position;
  logic               position_end;
  logic               take_weight;
  logic signed [12:0] held_weight_i;
  logic signed [12:0] held_weight_q;

  logic signed [11:0] main_i;
  logic signed [11:0] main_q;
  logic signed [11:0] diversity_i;
  logic signed [11:0] diversity_q;
  logic signed [12:0] gain;

  logic signed [23:0] main_product_i_1;
  logic signed [23:0] main_product_q_1;
  logic signed [25:0] diversity_sum_i_1;
  logic signed [25:0] diversity_sum_q_1;
  logic               live_1;
  logic               integrate_1;
  logic               window_last_1;
  logic               steer_en_1;
  logic [7:0]         phase_step_1;
  logic [7:0]         amp_step_1;

  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;
  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // window position of the input sample
  assign position_end = position == 12'(PERIOD - 1);
  assign take_weight  = live_in && position_end;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (live_in) begin
      position <= position_end ? '0 : position + 12'd1;
    end
  end

  // The next weight is taken with the last sample of the gap, so that it is
  // held from the first sample of the next window on.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_weight_i <= 13'sd1024;
      held_weight_q <= 13'sd0;
    end else if (take_weight) begin
      held_weight_i <= weight_i;
      held_weight_q <= weight_q;
    end
  end

  // controller idle at weight hand-over
  always @(posedge step_clk) begin
    if (take_weight) begin
      weight_idle : assert (!weight_busy);
    end
  end

  // products
  assign main_i      = main_in[23:12];
  assign main_q      = main_in[11:0];
  assign diversity_i = diversity_in[23:12];
  assign diversity_q = diversity_in[11:0];
  assign gain        = {1'b0, main_gain};

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_product_i_1  <= '0;
      main_product_q_1  <= '0;
      diversity_sum_i_1 <= '0;
      diversity_sum_q_1 <= '0;
    end else begin
      main_product_i_1  <= gain * main_i;
      main_product_q_1  <= gain * main_q;
      diversity_sum_i_1 <= held_weight_i * diversity_i - held_weight_q * diversity_q;
      diversity_sum_q_1 <= held_weight_i * diversity_q + held_weight_q * diversity_i;
    end
  end

  // sum, rounding and saturation
  assign sum_i     = 27'(main_product_i_1) + 27'(diversity_sum_i_1) + 27'sd512;
  assign sum_q     = 27'(main_product_q_1) + 27'(diversity_sum_q_1) + 27'sd512;
  assign rounded_i = 17'(sum_i >>> 10);
  assign rounded_q = 17'(sum_q >>> 10);

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_i <= '0;
      c_q <= '0;
    end else begin
      if (rounded_i > 17'sd2047) begin
        c_i <= 12'h7ff;
      end else if (rounded_i < -17'sd2048) begin
        c_i <= 12'h800;
      end else begin
        c_i <= 12'(rounded_i);
      end

      if (rounded_q > 17'sd2047) begin
        c_q <= 12'h7ff;
      end else if (rounded_q < -17'sd2048) begin
        c_q <= 12'h800;
      end else begin
        c_q <= 12'(rounded_q);
      end
    end
  end

  // flags and steering settings with the sample
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      live_1         <= 1'b0;
      integrate_1    <= 1'b0;
      window_last_1  <= 1'b0;
      steer_en_1     <= 1'b0;
      phase_step_1   <= '0;
      amp_step_1     <= '0;
      live_out       <= 1'b0;
      integrate      <= 1'b0;
      window_last    <= 1'b0;
      steer_en_out   <= 1'b0;
      phase_step_out <= '0;
      amp_step_out   <= '0;
    end else begin
      live_1         <= live_in;
      integrate_1    <= live_in && position < 12'(WINDOW_SAMPLES);
      window_last_1  <= live_in && position == 12'(WINDOW_SAMPLES - 1);
      steer_en_1     <= steer_en;
      phase_step_1   <= phase_step;
      amp_step_1     <= amp_step;

      live_out       <= live_1;
      integrate      <= integrate_1;
      window_last    <= window_last_1;
      steer_en_out   <= steer_en_1;
      phase_step_out <= phase_step_1;
      amp_step_out   <= amp_step_1;
    end
  end

endmodule
