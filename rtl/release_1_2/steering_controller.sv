// ==========================================================================
// steering_controller.sv
// Diversity weight steering on normalized dispersion
// ==========================================================================

module steering_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        window_done,
  input  logic [31:0] window_power_0,
  input  logic [31:0] window_power_pos,
  input  logic [31:0] window_power_neg,
  input  logic        window_steer_en,
  input  logic [7:0]  window_phase_step,
  input  logic [7:0]  window_amp_step,
  output logic        busy,
  output logic [12:0] weight_i,
  output logic [12:0] weight_q,
  output logic [11:0] weight_amplitude,
  output logic [9:0]  weight_phase,
  output logic [31:0] power_0,
  output logic [31:0] power_pos,
  output logic [31:0] power_neg,
  output logic [31:0] dispersion,
  output logic [31:0] total,
  output logic [31:0] windows
);

  // cycles from the edge that samples window_done to the new weight
  localparam int BUSY_CYCLES = 21;

  localparam int DIGITS       = 17;
  localparam int DECIDE_COUNT = DIGITS;
  localparam int COMMIT_COUNT = BUSY_CYCLES - 1;

  // ========================================================================
  // Cosine table
  // ========================================================================

  typedef logic [14:0] cosine_table_t [0:255];

  // COS[256] is 0 and is given by the lookup, so the table keeps 256 entries.
  function automatic cosine_table_t cosine_table();
    cosine_table_t result;
    for (int k = 0; k < 256; k++)
      result[k] = 15'($rtoi($floor(16384.0 * $cos(3.14159265358979323846 * k / 512.0) + 0.5)));
    return result;
  endfunction

  localparam cosine_table_t COSINE = cosine_table();

  // cosv(P)
  function automatic logic signed [15:0] cosine_value(input logic [9:0] angle);
    logic [7:0]  offset;
    logic [7:0]  index;
    logic [14:0] magnitude;
    offset    = angle[7:0];
    index     = angle[8] ? 8'(-offset) : offset;
    magnitude = (angle[8] && offset == 8'd0) ? 15'd0 : COSINE[index];
    return (angle[9] ^ angle[8]) ? -signed'({1'b0, magnitude}) : signed'({1'b0, magnitude});
  endfunction

  // ========================================================================
  // Sequence
  // ========================================================================

  logic [4:0] count;
  logic       iterate;
  logic       decide;
  logic       commit;
  logic       sequence_load;
  logic       sequence_clk;

  assign iterate = busy & (count < 5'(DIGITS));
  assign decide  = busy & (count == 5'(DECIDE_COUNT));
  assign commit  = busy & (count == 5'(COMMIT_COUNT));

  // windows are far apart, so a result never finds the controller busy
  assert property (@(posedge clk) disable iff (!rst_n) window_done |-> !busy);

  assign sequence_load = window_done | busy;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_load),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      count <= '0;
    end else if (window_done) begin
      busy  <= 1'b1;
      count <= '0;
    end else begin
      busy  <= ~commit;
      count <= count + 5'd1;
    end
  end

  // ========================================================================
  // Dispersion and total power
  // ========================================================================

  // D = |Pp - Pm| + |Pp + Pm - 2 P0| is twice the distance of P0 from the
  // larger edge power when the curvature is not negative, and from the
  // smaller one otherwise. The controller keeps D / 2.
  logic [32:0] edge_sum;
  logic        curvature_negative;
  logic        pos_larger;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [31:0] half_dispersion;
  logic [33:0] total_power;

  assign edge_sum           = {1'b0, window_power_pos} + {1'b0, window_power_neg};
  assign curvature_negative = edge_sum < {window_power_0, 1'b0};
  assign pos_larger         = window_power_pos >= window_power_neg;
  assign larger             = pos_larger ? window_power_pos : window_power_neg;
  assign smaller            = pos_larger ? window_power_neg : window_power_pos;

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (window_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_dispersion <= '0;
      total_power     <= '0;
    end else begin
      half_dispersion <= curvature_negative ? window_power_0 - smaller : larger - window_power_0;
      total_power     <= {2'd0, window_power_0} + {2'd0, window_power_pos} + {2'd0, window_power_neg};
    end
  end

  // ========================================================================
  // Comparison
  // ========================================================================

  // Reference of the saved weight, with D / 2. Both words rotate by one
  // radix-4 digit a step and are back in place after the 17 steps.
  logic [33:0] reference_half;
  logic [33:0] reference_total;

  // D Sr < Dr S is decided on (D / 2) Sr - (Dr / 2) S, built over the
  // digits of Sr and Dr / 2, least significant first. Each step keeps
  // floor(partial / 4), which has the sign of the full difference at the end.
  logic signed [37:0] difference_sum;
  logic signed [35:0] difference;
  logic               keep;
  logic               difference_load;
  logic               difference_clk;

  assign difference_sum = 38'(difference)
                        + signed'(38'(half_dispersion) * 38'(reference_total[1:0]))
                        - signed'(38'(total_power) * 38'(reference_half[1:0]));
  assign keep           = difference[35];

  assign difference_load = window_done | iterate;

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference_load),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n)
      difference <= '0;
    else if (window_done)
      difference <= '0;
    else
      difference <= 36'(difference_sum >>> 2);
  end

  // ========================================================================
  // Steering decision
  // ========================================================================

  logic [11:0] amplitude;
  logic [9:0]  phase;
  logic [11:0] saved_amplitude;
  logic [9:0]  saved_phase;
  logic [1:0]  move_index;
  logic        have_reference;

  // A reverted trial restores the saved weight and makes no move, so the
  // next window measures that weight and becomes the reference.
  logic        move_on;
  logic [12:0] raised;
  logic [12:0] lowered;
  logic        state_load;
  logic        state_clk;

  assign move_on = ~have_reference | keep;
  assign raised  = {1'b0, amplitude} + {5'd0, window_amp_step};
  assign lowered = {1'b0, amplitude} - {5'd0, window_amp_step};

  assign state_load = iterate | decide;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude       <= 12'd1024;
      phase           <= '0;
      saved_amplitude <= 12'd1024;
      saved_phase     <= '0;
      move_index      <= '0;
      have_reference  <= 1'b0;
      reference_half  <= '0;
      reference_total <= '0;
    end else if (iterate) begin
      reference_half  <= {reference_half[1:0], reference_half[33:2]};
      reference_total <= {reference_total[1:0], reference_total[33:2]};
    end else begin
      if (!window_steer_en) begin
        have_reference <= 1'b0;
        // A trial still pending when steering goes off is settled as usual,
        // so a worse trial weight is not left in use.
        if (have_reference && !keep) begin
          amplitude  <= saved_amplitude;
          phase      <= saved_phase;
          move_index <= move_index + 2'd1;
        end
      end else if (move_on) begin
        reference_half  <= {2'd0, half_dispersion};
        reference_total <= total_power;
        have_reference  <= 1'b1;
        saved_amplitude <= amplitude;
        saved_phase     <= phase;
        unique case (move_index)
          2'd0:    phase     <= phase + {2'd0, window_phase_step};
          2'd1:    phase     <= phase - {2'd0, window_phase_step};
          2'd2:    amplitude <= raised[12] ? 12'd4095 : raised[11:0];
          default: amplitude <= lowered[12] ? 12'd0 : lowered[11:0];
        endcase
      end else begin
        amplitude      <= saved_amplitude;
        phase          <= saved_phase;
        move_index     <= move_index + 2'd1;
        have_reference <= 1'b0;
      end
    end
  end

  // ========================================================================
  // Weight
  // ========================================================================

  logic signed [15:0] cosine;
  logic signed [28:0] product;
  logic signed [12:0] product_weight;
  logic signed [12:0] next_weight_i;
  logic               next_weight_load;
  logic               next_weight_clk;

  assign product        = signed'({17'd0, amplitude}) * 29'(cosine);
  assign product_weight = 13'((product + 29'sd8192) >>> 14);

  // Cosine, then sine, of the new phase. The register follows the sequence
  // alone, so between windows it keeps a value that no result uses.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n)
      cosine <= '0;
    else
      cosine <= cosine_value(count[0] ? phase - 10'd256 : phase);
  end

  assign next_weight_load = busy & (count == 5'(COMMIT_COUNT - 1));

  clock_gate u_next_weight_gate (
    .clk         (clk),
    .enable      (next_weight_load),
    .test_enable (scan_en),
    .gated_clk   (next_weight_clk)
  );

  always_ff @(posedge next_weight_clk or negedge rst_n) begin
    if (!rst_n)
      next_weight_i <= '0;
    else
      next_weight_i <= product_weight;
  end

  // ========================================================================
  // Window registers
  // ========================================================================

  logic commit_clk;

  clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_i         <= 13'd1024;
      weight_q         <= '0;
      weight_amplitude <= 12'd1024;
      weight_phase     <= '0;
      power_0          <= '0;
      power_pos        <= '0;
      power_neg        <= '0;
      dispersion       <= '0;
      total            <= '0;
      windows          <= '0;
    end else begin
      weight_i         <= next_weight_i;
      weight_q         <= product_weight;
      weight_amplitude <= amplitude;
      weight_phase     <= phase;
      power_0          <= window_power_0;
      power_pos        <= window_power_pos;
      power_neg        <= window_power_neg;
      dispersion       <= half_dispersion[31] ? '1 : {half_dispersion[30:0], 1'b0};
      total            <= (total_power[33:32] != 2'd0) ? '1 : total_power[31:0];
      windows          <= windows + 32'd1;
    end
  end

endmodule
