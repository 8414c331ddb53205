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
  always_ff @(posedge clk) begin
    if (commit_seen) begin
      pending_settings <= committed;
      pending_reinit   <= commit_reinit;
    end
  end

  // settings in force
  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      settings <= committed;
    end else if (commit_apply) begin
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
