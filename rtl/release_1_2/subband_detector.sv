// ==========================================================================
// subband_detector.sv
// Window band powers at 0 and plus or minus fs/8
// ==========================================================================

module subband_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step,
  input  logic [11:0] c_i,
  input  logic [11:0] c_q,
  input  logic        live,
  input  logic        integrate,
  input  logic        window_last,
  input  logic        steer_en,
  input  logic [7:0]  phase_step,
  input  logic [7:0]  amp_step,
  output logic        window_done,
  output logic [31:0] window_power_0,
  output logic [31:0] window_power_pos,
  output logic [31:0] window_power_neg,
  output logic        window_steer_en,
  output logic [7:0]  window_phase_step,
  output logic [7:0]  window_amp_step
);

  // cycles from the edge that takes the last window sample to window_done high
  localparam int DONE_CYCLES = 7;

  // ========================================================================
  // Rounding
  // ========================================================================

  // Y = rnd(X, 2)
  function automatic logic signed [13:0] rounded_y(input logic signed [15:0] value);
    logic signed [15:0] sum;
    sum = value + 16'sd2;
    return sum[15:2];
  endfunction

  // X = E + rnd(odd 181, 8)
  function automatic logic signed [13:0] rotated_y(input logic signed [13:0] even,
                                                   input logic signed [14:0] odd);
    logic signed [22:0] product;
    logic signed [22:0] rounded;
    product = 23'(odd) * 23'sd181;
    rounded = product + 23'sd128;
    return rounded_y(16'(even) + 16'(signed'(rounded[22:8])));
  endfunction

  // ========================================================================
  // Sample steps
  // ========================================================================

  logic               sample_enable;
  logic               block_enable;
  logic               sample_clk;
  logic               block_clk;
  logic [2:0]         position;
  logic signed [12:0] sample_i;
  logic signed [12:0] sample_q;

  assign sample_enable = step & live & integrate;
  assign block_enable  = sample_enable & (position == 3'd7);
  assign sample_i      = {c_i[11], c_i};
  assign sample_q      = {c_q[11], c_q};

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_enable),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_enable),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  // a window ends with a block
  assert property (@(posedge clk) disable iff (!rst_n) sample_enable & window_last |-> position == 3'd7);

  // block position
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n)
      position <= '0;
    else if (window_last)
      position <= '0;
    else
      position <= position + 3'd1;
  end

  // Samples 0 to 3 of a block enter the history as they are, and samples 4
  // to 7 replace them by x[k-4] - x[k]. At the block end the history holds
  // x0 - x4, x1 - x5 and x2 - x6, and x3 is waiting for x7.
  logic [3:0][12:0]   history_i;
  logic [3:0][12:0]   history_q;
  logic signed [12:0] push_i;
  logic signed [12:0] push_q;
  logic signed [14:0] bin_0_sum_i;
  logic signed [14:0] bin_0_sum_q;

  assign push_i = position[2] ? signed'(history_i[3]) - sample_i : sample_i;
  assign push_q = position[2] ? signed'(history_q[3]) - sample_q : sample_q;

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_i   <= '0;
      history_q   <= '0;
      bin_0_sum_i <= '0;
      bin_0_sum_q <= '0;
    end else begin
      history_i   <= {history_i[2:0], push_i};
      history_q   <= {history_q[2:0], push_q};
      bin_0_sum_i <= (position == 3'd0) ? 15'(sample_i) : bin_0_sum_i + 15'(sample_i);
      bin_0_sum_q <= (position == 3'd0) ? 15'(sample_q) : bin_0_sum_q + 15'(sample_q);
    end
  end

  // ========================================================================
  // Block end
  // ========================================================================

  // bin 0
  logic signed [14:0] bin_0_i;
  logic signed [14:0] bin_0_q;

  assign bin_0_i = bin_0_sum_i + 15'(sample_i);
  assign bin_0_q = bin_0_sum_q + 15'(sample_q);

  // The block register holds bin 0 and the differences of samples four
  // apart. The terms of bins plus and minus are formed behind it, so their
  // adders switch once a block rather than at every sample.
  logic signed [12:0] block_0_i;
  logic signed [12:0] block_0_q;
  logic signed [12:0] diff_0_i;
  logic signed [12:0] diff_0_q;
  logic signed [12:0] diff_1_i;
  logic signed [12:0] diff_1_q;
  logic signed [12:0] diff_2_i;
  logic signed [12:0] diff_2_q;
  logic signed [12:0] diff_3_i;
  logic signed [12:0] diff_3_q;

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_0_i <= '0;
      block_0_q <= '0;
      diff_0_i  <= '0;
      diff_0_q  <= '0;
      diff_1_i  <= '0;
      diff_1_q  <= '0;
      diff_2_i  <= '0;
      diff_2_q  <= '0;
      diff_3_i  <= '0;
      diff_3_q  <= '0;
    end else begin
      block_0_i <= 13'(rounded_y(16'(bin_0_i)));
      block_0_q <= 13'(rounded_y(16'(bin_0_q)));
      diff_0_i  <= signed'(history_i[2]);
      diff_0_q  <= signed'(history_q[2]);
      diff_1_i  <= signed'(history_i[1]);
      diff_1_q  <= signed'(history_q[1]);
      diff_2_i  <= signed'(history_i[0]);
      diff_2_q  <= signed'(history_q[0]);
      diff_3_i  <= push_i;
      diff_3_q  <= push_q;
    end
  end

  // even terms E and odd sums ahead of the 181/256 rotation
  logic signed [13:0] even_pos_i;
  logic signed [13:0] even_pos_q;
  logic signed [13:0] even_neg_i;
  logic signed [13:0] even_neg_q;
  logic signed [14:0] odd_pos_i;
  logic signed [14:0] odd_pos_q;
  logic signed [14:0] odd_neg_i;
  logic signed [14:0] odd_neg_q;

  assign even_pos_i = 14'(diff_0_i) + 14'(diff_2_q);
  assign even_pos_q = 14'(diff_0_q) - 14'(diff_2_i);
  assign even_neg_i = 14'(diff_0_i) - 14'(diff_2_q);
  assign even_neg_q = 14'(diff_0_q) + 14'(diff_2_i);

  assign odd_pos_i = 15'(diff_1_i) + 15'(diff_1_q) + 15'(diff_3_q) - 15'(diff_3_i);
  assign odd_pos_q = 15'(diff_1_q) - 15'(diff_1_i) - 15'(diff_3_i) - 15'(diff_3_q);
  assign odd_neg_i = 15'(diff_1_i) - 15'(diff_1_q) - 15'(diff_3_i) - 15'(diff_3_q);
  assign odd_neg_q = 15'(diff_1_i) + 15'(diff_1_q) + 15'(diff_3_i) - 15'(diff_3_q);

  // ========================================================================
  // Block powers on clk
  // ========================================================================

  // Stage k is high k cycles after a block end. Stages 0 to 5 take Y of
  // bins 0, plus and minus, in-phase parts first, one part a cycle.
  logic [6:0] stage;
  logic       block_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage      <= '0;
      block_last <= 1'b0;
    end else begin
      stage <= {stage[5:0], block_enable};
      if (block_enable)
        block_last <= window_last;
    end
  end

  // one rotation for the four parts of bins plus and minus
  logic signed [13:0] rotate_even;
  logic signed [14:0] rotate_odd;
  logic signed [13:0] part;

  always_comb begin
    unique case (1'b1)
      stage[1]: begin
        rotate_even = even_pos_i;
        rotate_odd  = odd_pos_i;
      end
      stage[2]: begin
        rotate_even = even_neg_i;
        rotate_odd  = odd_neg_i;
      end
      stage[4]: begin
        rotate_even = even_pos_q;
        rotate_odd  = odd_pos_q;
      end
      default: begin
        rotate_even = even_neg_q;
        rotate_odd  = odd_neg_q;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      part <= '0;
    else if (stage[0])
      part <= 14'(block_0_i);
    else if (stage[3])
      part <= 14'(block_0_q);
    else
      part <= rotated_y(rotate_even, rotate_odd);
  end

  // ========================================================================
  // Window sums and results
  // ========================================================================

  // The three sums rotate through one adder, one place a part, and are back
  // in order after six parts. The in-phase parts of the first block of a
  // window restart them at 8, the rounding constant of rnd(sum, 4).
  logic signed [27:0] square;
  logic [35:0]        sum_0;
  logic [35:0]        sum_pos;
  logic [35:0]        sum_neg;
  logic [35:0]        sum_next;
  logic               restart;
  logic               accumulate;
  logic               first;
  logic               result_load;

  assign square     = part * part;
  assign accumulate = |stage[6:1];
  assign first      = restart & (stage[1] | stage[2] | stage[3]);
  assign sum_next   = (first ? 36'd8 : sum_0) + 36'(unsigned'(square));

  // the sums rotate into place at the last block's final part
  assign result_load = stage[6] & block_last;

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_0   <= '0;
      sum_pos <= '0;
      sum_neg <= '0;
    end else begin
      sum_0   <= sum_pos;
      sum_pos <= sum_neg;
      sum_neg <= sum_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart     <= 1'b1;
      window_done <= 1'b0;
    end else begin
      if (stage[6])
        restart <= block_last;
      window_done <= result_load;
    end
  end

  // B is below 2^28, so a sum of 256 blocks plus 8 stays below 2^36 and
  // satu(rnd(sum, 4), 32) is bits 35 to 4. The results are taken from the
  // sums as they rotate into place at the window end and held until the
  // next one, so the steering logic behind them stays still in between.
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_power_0   <= '0;
      window_power_pos <= '0;
      window_power_neg <= '0;
    end else begin
      window_power_0   <= sum_pos[35:4];
      window_power_pos <= sum_neg[35:4];
      window_power_neg <= sum_next[35:4];
    end
  end

  // steering settings of the last window sample
  logic window_enable;
  logic window_clk;

  assign window_enable = sample_enable & window_last;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_steer_en   <= 1'b0;
      window_phase_step <= '0;
      window_amp_step   <= '0;
    end else begin
      window_steer_en   <= steer_en;
      window_phase_step <= phase_step;
      window_amp_step   <= amp_step;
    end
  end

endmodule
