// ==========================================================================
// lms_equalizer.sv
// T/2 LMS equalizer with shared multipliers
// ==========================================================================

module lms_equalizer #(
  parameter int EQ_TAPS = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   step,
  input  logic                   live_in,
  input  logic [11:0]            x_i,
  input  logic [11:0]            x_q,
  input  logic [1:0]             qam_order,
  input  logic [3:0]             lms_shift,
  input  logic                   reinit,
  output logic                   eq_valid,
  output logic [11:0]            eq_i,
  output logic [11:0]            eq_q,
  output logic [EQ_TAPS*32-1:0]  taps
);

  // Steps from the step that takes x[2k+1] to the step that loads y[k] into
  // eq_i and eq_q. eq_valid is high in the cycle after that step.
  localparam int OUTPUT_LATENCY = 5;

  // Steps from the step that takes x[2m] to the step after which every tap
  // register holds H_m. After the step that takes x[2m+1], the odd-t taps
  // already hold H_(m+1) unless symbol m+1 reinitializes them.
  localparam int TAP_LATENCY = 0;

  localparam int MULTIPLIERS   = EQ_TAPS / 2;
  localparam int GROUP_A       = (MULTIPLIERS + 1) / 2;
  localparam int CENTER        = EQ_TAPS / 2 - 1;
  localparam int PRODUCT_WIDTH = 28;
  localparam int GROUP_WIDTH   = 30;
  localparam int SUM_WIDTH     = 28 + $clog2(EQ_TAPS);
  localparam int OUTPUT_WIDTH  = SUM_WIDTH - 14;
  localparam int GRADIENT_TAP  = 7;
  localparam int SAMPLES       = EQ_TAPS + GRADIENT_TAP - 1;
  localparam int DROP_STEPS    = 8;

  localparam logic [SUM_WIDTH-1:0] ROUND_HALF = SUM_WIDTH'(1) << 13;
  localparam logic [23:0]          TAP_UNITY  = 24'h400000;

  // h = sat(rnd(H, 8), 16)
  function automatic logic [15:0] coefficient(input logic [23:0] tap);
    logic [16:0] rounded;
    rounded = {tap[23], tap[23:8]} + 17'(tap[7]);
    if (rounded[16] != rounded[15]) begin
      return 16'h7fff;
    end
    return rounded[15:0];
  endfunction

  // q = y >> (11 - b) within the levels, e = (2q + 1) d - y
  function automatic logic [12:0] slicer_error(input logic signed [11:0] y,
                                               input logic [1:0]         order);
    logic signed [11:0] level;
    logic signed [11:0] level_max;
    logic signed [12:0] decision;
    level     = y >>> (4'd9 - 4'(order));
    level_max = (12'sd2 <<< order) - 12'sd1;
    if (level > level_max) begin
      level = level_max;
    end else if (level < -level_max - 12'sd1) begin
      level = -level_max - 12'sd1;
    end
    decision = (13'(level) * 13'sd2 + 13'sd1) <<< (4'd8 - 4'(order));
    return decision - 13'(y);
  endfunction

  // sat(H + rnd(G, 8 + shift), 24), given G without its eight low bits,
  // which cannot change the rounded value. Shift 0 never writes a tap.
  function automatic logic [23:0] updated_tap(input logic [23:0] tap,
                                              input logic [16:0] gradient,
                                              input logic [3:0]  shift);
    logic signed [16:0] half;
    logic signed [24:0] total;
    half  = $signed(gradient) >>> (shift - 4'd1);
    total = 25'($signed(tap)) + 25'(half >>> 1) + 25'(half[0]);
    if (total[24] != total[23]) begin
      return total[24] ? 24'h800000 : 24'h7fffff;
    end
    return total[23:0];
  endfunction

  function automatic logic [23:0] initial_tap(input int t);
    return (t == CENTER) ? TAP_UNITY : 24'h000000;
  endfunction

  // ========================================================================
  // Clocks
  // ========================================================================

  logic       step_clk;
  logic       symbol_clk;
  logic       output_clk;
  logic       odd_tap_clk;
  logic       even_tap_clk;
  logic       phase;
  logic       first_in;
  logic       reinit_pending;
  logic       reinit_now;
  logic       sum_full;
  logic       update_odd_tap;
  logic       update_even_tap;
  logic [3:0] drop_count;

  assign first_in   = live_in & ~phase;
  assign reinit_now = first_in & (reinit | reinit_pending);

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (step & first_in),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (step & sum_full),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Taps are written on the step of their own update, and all of them on
  // the first sample of a symbol that reinitializes.
  clock_gate u_odd_tap_gate (
    .clk         (clk),
    .enable      (step & (reinit_now | update_odd_tap)),
    .test_enable (scan_en),
    .gated_clk   (odd_tap_clk)
  );

  clock_gate u_even_tap_gate (
    .clk         (clk),
    .enable      (step & (reinit_now | update_even_tap)),
    .test_enable (scan_en),
    .gated_clk   (even_tap_clk)
  );

  // ========================================================================
  // Symbol pairing and settings
  // ========================================================================

  logic [2:0][1:0] symbol_order;
  logic [2:0][3:0] symbol_shift;

  // A REINIT that comes with the second sample waits for the next symbol.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= 1'b0;
      reinit_pending <= 1'b0;
    end else if (live_in) begin
      phase          <= ~phase;
      reinit_pending <= phase & reinit;
    end
  end

  // settings of the first sample, three symbols deep
  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_order <= '0;
      symbol_shift <= '0;
    end else begin
      symbol_order <= {symbol_order[1:0], qam_order};
      symbol_shift <= {symbol_shift[1:0], lms_shift};
    end
  end

  // ========================================================================
  // Sample line
  // ========================================================================

  logic [SAMPLES-1:0][11:0] sample_i;
  logic [SAMPLES-1:0][11:0] sample_q;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= {sample_i[SAMPLES-2:0], live_in ? x_i : 12'h000};
      sample_q <= {sample_q[SAMPLES-2:0], live_in ? x_q : 12'h000};
    end
  end

  // ========================================================================
  // Filter
  // ========================================================================

  logic [EQ_TAPS-1:0][23:0]                  tap_i;
  logic [EQ_TAPS-1:0][23:0]                  tap_q;
  logic [EQ_TAPS-1:0][15:0]                  coefficient_i;
  logic [EQ_TAPS-1:0][15:0]                  coefficient_q;
  logic [MULTIPLIERS-1:0][15:0]              operand_i;
  logic [MULTIPLIERS-1:0][15:0]              operand_q;
  logic [MULTIPLIERS-1:0][PRODUCT_WIDTH-1:0] product_i;
  logic [MULTIPLIERS-1:0][PRODUCT_WIDTH-1:0] product_q;
  logic [GROUP_WIDTH-1:0]                    group_a_i;
  logic [GROUP_WIDTH-1:0]                    group_a_q;
  logic [GROUP_WIDTH-1:0]                    group_b_i;
  logic [GROUP_WIDTH-1:0]                    group_b_q;
  logic [SUM_WIDTH-1:0]                      sum_i;
  logic [SUM_WIDTH-1:0]                      sum_q;
  logic                                      first_sample;
  logic                                      second_sample;
  logic                                      second_operand;
  logic                                      second_product;
  logic                                      second_group;

  // coefficients, also read back
  for (genvar t = 0; t < EQ_TAPS; t++) begin : g_coefficient
    assign coefficient_i[t]    = coefficient(tap_i[t]);
    assign coefficient_q[t]    = coefficient(tap_q[t]);
    assign taps[32*t +: 16]    = coefficient_i[t];
    assign taps[32*t+16 +: 16] = coefficient_q[t];
  end

  // Multiplier m takes tap 2m+1 on the first sample and tap 2m on the
  // second, each against sample line position 2m+1.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sample   <= 1'b0;
      second_sample  <= 1'b0;
      second_operand <= 1'b0;
      second_product <= 1'b0;
      second_group   <= 1'b0;
      sum_full       <= 1'b0;
      operand_i      <= '0;
      operand_q      <= '0;
      product_i      <= '0;
      product_q      <= '0;
    end else begin
      first_sample   <= first_in;
      second_sample  <= live_in & phase;
      second_operand <= second_sample;
      second_product <= second_operand;
      second_group   <= second_product;
      sum_full       <= second_group;
      for (int m = 0; m < MULTIPLIERS; m++) begin
        operand_i[m] <= first_sample ? coefficient_i[2*m+1] : coefficient_i[2*m];
        operand_q[m] <= first_sample ? coefficient_q[2*m+1] : coefficient_q[2*m];
        product_i[m] <= $signed(operand_i[m]) * $signed(sample_i[2*m+1])
                      - $signed(operand_q[m]) * $signed(sample_q[2*m+1]);
        product_q[m] <= $signed(operand_i[m]) * $signed(sample_q[2*m+1])
                      + $signed(operand_q[m]) * $signed(sample_i[2*m+1]);
      end
    end
  end

  // adder tree, two groups then the symbol sum
  always_comb begin
    group_a_i = '0;
    group_a_q = '0;
    group_b_i = '0;
    group_b_q = '0;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      if (m < GROUP_A) begin
        group_a_i = group_a_i + GROUP_WIDTH'($signed(product_i[m]));
        group_a_q = group_a_q + GROUP_WIDTH'($signed(product_q[m]));
      end else begin
        group_b_i = group_b_i + GROUP_WIDTH'($signed(product_i[m]));
        group_b_q = group_b_q + GROUP_WIDTH'($signed(product_q[m]));
      end
    end
  end

  logic [GROUP_WIDTH-1:0] partial_a_i;
  logic [GROUP_WIDTH-1:0] partial_a_q;
  logic [GROUP_WIDTH-1:0] partial_b_i;
  logic [GROUP_WIDTH-1:0] partial_b_q;

  // The first sample's sum starts from the rounding half of rnd(y, 14) and
  // the second adds to it.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_a_i <= '0;
      partial_a_q <= '0;
      partial_b_i <= '0;
      partial_b_q <= '0;
      sum_i       <= '0;
      sum_q       <= '0;
    end else begin
      partial_a_i <= group_a_i;
      partial_a_q <= group_a_q;
      partial_b_i <= group_b_i;
      partial_b_q <= group_b_q;
      sum_i       <= SUM_WIDTH'($signed(partial_a_i)) + SUM_WIDTH'($signed(partial_b_i))
                   + (second_group ? sum_i : ROUND_HALF);
      sum_q       <= SUM_WIDTH'($signed(partial_a_q)) + SUM_WIDTH'($signed(partial_b_q))
                   + (second_group ? sum_q : ROUND_HALF);
    end
  end

  // ========================================================================
  // Output, slicer and error
  // ========================================================================

  logic signed [OUTPUT_WIDTH-1:0] wide_i;
  logic signed [OUTPUT_WIDTH-1:0] wide_q;
  logic signed [11:0]             symbol_i;
  logic signed [11:0]             symbol_q;
  logic [12:0]                    error_i;
  logic [12:0]                    error_q;
  logic [3:0]                     error_shift;
  logic                           error_adapt;
  logic                           error_fresh;

  assign wide_i   = $signed(sum_i[SUM_WIDTH-1:14]);
  assign wide_q   = $signed(sum_q[SUM_WIDTH-1:14]);
  assign symbol_i = (wide_i > 2047) ? 12'sd2047 : (wide_i < -2048) ? -12'sd2048 : 12'(wide_i);
  assign symbol_q = (wide_q > 2047) ? 12'sd2047 : (wide_q < -2048) ? -12'sd2048 : 12'(wide_q);

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_i        <= '0;
      eq_q        <= '0;
      error_i     <= '0;
      error_q     <= '0;
      error_shift <= '0;
      error_adapt <= 1'b0;
    end else begin
      eq_i        <= symbol_i;
      eq_q        <= symbol_q;
      error_i     <= slicer_error(symbol_i, symbol_order[2]);
      error_q     <= slicer_error(symbol_q, symbol_order[2]);
      error_shift <= symbol_shift[2];
      error_adapt <= (symbol_shift[2] != 4'd0);
    end
  end

  // one cycle per symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= step & sum_full;
    end
  end

  // ========================================================================
  // Update
  // ========================================================================

  logic [MULTIPLIERS-1:0][12:0] error_operand_i;
  logic [MULTIPLIERS-1:0][12:0] error_operand_q;
  logic [MULTIPLIERS-1:0][24:0] product_error_i;
  logic [MULTIPLIERS-1:0][24:0] product_error_q;
  logic [MULTIPLIERS-1:0][16:0] gradient_i;
  logic [MULTIPLIERS-1:0][16:0] gradient_q;
  logic [3:0]                   operand_shift;
  logic [3:0]                   gradient_shift;
  logic                         odd_operand;
  logic                         even_operand;
  logic                         odd_gradient;
  logic                         even_gradient;

  // The update of symbol k reaches the odd-t taps at the step that takes
  // x[2k+9] and the even-t taps at x[2k+10], so symbol k+5 is the first to
  // use it. The error register holds for two steps, and its broadcast copies
  // take it on both, for the odd-t taps first.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_fresh     <= 1'b0;
      odd_operand     <= 1'b0;
      even_operand    <= 1'b0;
      odd_gradient    <= 1'b0;
      even_gradient   <= 1'b0;
      operand_shift   <= '0;
      gradient_shift  <= '0;
      error_operand_i <= '0;
      error_operand_q <= '0;
      gradient_i      <= '0;
      gradient_q      <= '0;
    end else begin
      error_fresh     <= sum_full;
      odd_operand     <= error_fresh & error_adapt;
      even_operand    <= odd_operand;
      odd_gradient    <= odd_operand;
      even_gradient   <= even_operand;
      operand_shift   <= error_shift;
      gradient_shift  <= operand_shift;
      for (int m = 0; m < MULTIPLIERS; m++) begin
        error_operand_i[m] <= error_i;
        error_operand_q[m] <= error_q;
        gradient_i[m]      <= product_error_i[m][24:8];
        gradient_q[m]      <= product_error_q[m][24:8];
      end
    end
  end

  // error times conjugated sample
  always_comb begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      product_error_i[m] = $signed(error_operand_i[m]) * $signed(sample_i[2*m+GRADIENT_TAP])
                         + $signed(error_operand_q[m]) * $signed(sample_q[2*m+GRADIENT_TAP]);
      product_error_q[m] = $signed(error_operand_q[m]) * $signed(sample_i[2*m+GRADIENT_TAP])
                         - $signed(error_operand_i[m]) * $signed(sample_q[2*m+GRADIENT_TAP]);
    end
  end

  // Updates of symbols ahead of a reinitialization are still in flight for
  // eight steps after it, and are dropped.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (reinit_now) begin
      drop_count <= 4'(DROP_STEPS);
    end else if (drop_count != 4'd0) begin
      drop_count <= drop_count - 4'd1;
    end
  end

  assign update_odd_tap  = odd_gradient & (drop_count == 4'd0);
  assign update_even_tap = even_gradient & (drop_count == 4'd0);

  // ========================================================================
  // Taps
  // ========================================================================

  logic [MULTIPLIERS-1:0][23:0] next_i;
  logic [MULTIPLIERS-1:0][23:0] next_q;
  logic [MULTIPLIERS-1:0][23:0] odd_tap_i;
  logic [MULTIPLIERS-1:0][23:0] odd_tap_q;
  logic [MULTIPLIERS-1:0][23:0] even_tap_i;
  logic [MULTIPLIERS-1:0][23:0] even_tap_q;

  // One adder per multiplier serves its odd-t tap and its even-t tap.
  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_tap
    assign next_i[m]    = updated_tap(odd_gradient ? odd_tap_i[m] : even_tap_i[m],
                                      gradient_i[m], gradient_shift);
    assign next_q[m]    = updated_tap(odd_gradient ? odd_tap_q[m] : even_tap_q[m],
                                      gradient_q[m], gradient_shift);
    assign tap_i[2*m+1] = odd_tap_i[m];
    assign tap_q[2*m+1] = odd_tap_q[m];
    assign tap_i[2*m]   = even_tap_i[m];
    assign tap_q[2*m]   = even_tap_q[m];
  end

  // odd-t taps
  always_ff @(posedge odd_tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        odd_tap_i[m] <= initial_tap(2*m+1);
      end
      odd_tap_q <= '0;
    end else if (reinit_now) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        odd_tap_i[m] <= initial_tap(2*m+1);
      end
      odd_tap_q <= '0;
    end else begin
      odd_tap_i <= next_i;
      odd_tap_q <= next_q;
    end
  end

  // even-t taps
  always_ff @(posedge even_tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        even_tap_i[m] <= initial_tap(2*m);
      end
      even_tap_q <= '0;
    end else if (reinit_now) begin
      for (int m = 0; m < MULTIPLIERS; m++) begin
        even_tap_i[m] <= initial_tap(2*m);
      end
      even_tap_q <= '0;
    end else begin
      even_tap_i <= next_i;
      even_tap_q <= next_q;
    end
  end

endmodule
