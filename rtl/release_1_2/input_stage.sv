// ==========================================================================
// input_stage.sv
// Branch input registers, sample step and settings
// ==========================================================================

module input_stage
  import sdc_pkg::*;
#(
  parameter int STEP_COPIES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_in_reset,
  input  logic                   scan_en,

  input  logic                   br_valid,
  input  logic [11:0]            br_main_i,
  input  logic [11:0]            br_main_q,
  input  logic [11:0]            br_div_i,
  input  logic [11:0]            br_div_q,

  input  settings_t              committed,
  input  logic                   commit_toggle,
  input  logic                   commit_reinit,

  output logic [STEP_COPIES-1:0] step,
  output logic [23:0]            sample_main,
  output logic [23:0]            sample_div,
  output settings_t              settings,
  output logic                   reinit,
  output logic                   live
);

  logic       valid;
  logic [3:0] toggle_history;
  logic       commit_seen;
  logic       commit_apply;
  settings_t  pending_settings;
  logic       pending_reinit;
  logic       load_committed;
  logic       settings_load;
  logic       pending_clk;
  logic       settings_clk;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid       <= 1'b0;
      step        <= '0;
      sample_main <= '0;
      sample_div  <= '0;
    end else begin
      valid       <= br_valid;
      step        <= {STEP_COPIES{br_valid}};
      sample_main <= {br_main_i, br_main_q};
      sample_div  <= {br_div_i, br_div_q};
    end
  end

  assign live = valid;

  // The toggle made at AXI edge A is seen at A+1. The committed settings are
  // captured at A+2, before a later commit can change them, and the set is in
  // force from A+4 on. During a core reset the history follows the toggle, so
  // a commit caught by the reset is not applied here. The reset loads the
  // committed settings, which already hold that commit.
  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      toggle_history <= {4{commit_toggle}};
    end else begin
      toggle_history <= {toggle_history[2:0], commit_toggle};
    end
  end

  assign commit_seen  = toggle_history[0] ^ toggle_history[1];
  assign commit_apply = toggle_history[2] ^ toggle_history[3];

  // captured commit
  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (commit_seen),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_settings <= committed;
    pending_reinit   <= commit_reinit;
  end

  // The settings are loaded during a core reset and once more at the edge
  // after it. An overlap with an AXI reset can clear the committed settings
  // at the release edge itself, which the AXI side cannot foresee without
  // reading the first synchronizer stage. The extra load takes that clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_committed <= 1'b1;
    end else begin
      load_committed <= 1'b0;
    end
  end

  // settings in force
  assign settings_load = load_committed || commit_apply;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_load),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (load_committed) begin
      settings <= committed;
    end else begin
      settings <= pending_settings;
    end
  end

  // The flag stays set until a sample has been accepted with it. A later
  // commit replaces it, since the earlier set is then never used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reinit <= 1'b0;
    end else if (commit_apply) begin
      reinit <= pending_reinit;
    end else if (valid) begin
      reinit <= 1'b0;
    end
  end

endmodule
