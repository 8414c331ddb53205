// ==========================================================================
// combiner_equalizer.sv
// Space-diversity combiner and T/2 LMS equalizer with memory self-test
// ==========================================================================

module combiner_equalizer
  import sdc_pkg::*;
#(
  parameter int EQ_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        br_valid,
  input  logic [11:0] br_main_i,
  input  logic [11:0] br_main_q,
  input  logic [11:0] br_div_i,
  input  logic [11:0] br_div_q,

  output logic        eq_valid,
  output logic [11:0] eq_i,
  output logic [11:0] eq_q,

  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Latencies in steps of the units between the port registers and the
  // equalizer, as each unit states them.
  localparam int DELAY_LINE_LATENCY = 3;
  localparam int FARROW_LATENCY     = 6;
  localparam int COMBINER_LATENCY   = 2;
  localparam int FRONT_LATENCY      = DELAY_LINE_LATENCY + FARROW_LATENCY + COMBINER_LATENCY;
  localparam int EQUALIZER_OUTPUT   = 5;
  localparam int EQUALIZER_TAPS     = 0;

  // step copies
  localparam int STEP_MAIN      = 0;
  localparam int STEP_DIVERSITY = 1;
  localparam int STEP_FARROW    = 2;
  localparam int STEP_COMBINER  = 3;
  localparam int STEP_DETECTOR  = 4;
  localparam int STEP_EQUALIZER = 5;
  localparam int STEP_SETTINGS  = 6;
  localparam int STEP_COPIES    = 7;

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------

  logic axi_clk;
  logic core_rst_n;
  logic core_in_reset;
  logic axi_rst_n;
  logic mbist_hold;

  clock_mux u_axi_clock (
    .functional_clk (s_axi_aclk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .muxed_clk      (axi_clk)
  );

  // A running self-test holds the core in reset
  core_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .hold        (mbist_hold),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .in_reset    (core_in_reset)
  );

  reset_sync u_axi_reset (
    .clk         (axi_clk),
    .async_rst_n (s_axi_aresetn),
    .test_mode   (test_mode),
    .rst_n       (axi_rst_n),
    .in_reset    ()
  );

  // ------------------------------------------------------------------------
  // Memory self-test
  // ------------------------------------------------------------------------

  logic             mbist_start;
  logic             mbist_busy;
  logic [7:0]       mbist_status;
  logic [4*32-1:0]  mbist_fail_words;
  logic             mbist_active;
  logic             bist_enable;
  logic             bist_write;
  logic             bist_read;
  logic [7:0]       bist_address;
  logic [31:0]      bist_data;
  logic [3:0][31:0] bank_data;

  // Banks 0 to 3 are the low and high banks of the main and then the
  // diversity delay line.
  mem_bist u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_reset_n   (s_axi_aresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_in_reset (core_in_reset),
    .start_request (mbist_start),
    .hold          (mbist_hold),
    .busy          (mbist_busy),
    .status        (mbist_status),
    .fail_words    (mbist_fail_words),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .read_data     (bank_data)
  );

  // The SRAM clocks also pass the edge at which a test starts, where the hold
  // is high and BUSY still low. BIST_EN rises after that edge, and the kit
  // allows no access at the macro's last edge before the change. Without
  // this edge, that would be the edge that wrote the last sample before the
  // core reset.
  assign mbist_active = mbist_hold | mbist_busy;

  // ------------------------------------------------------------------------
  // Control interface
  // ------------------------------------------------------------------------

  settings_t            committed;
  logic                 commit_toggle;
  logic                 commit_reinit;

  logic [31:0]          power_0;
  logic [31:0]          power_pos;
  logic [31:0]          power_neg;
  logic [31:0]          dispersion;
  logic [31:0]          total;
  logic [31:0]          windows;
  logic [11:0]          weight_amplitude;
  logic [9:0]           weight_phase;
  logic [12:0]          weight_i;
  logic [12:0]          weight_q;
  logic                 weight_busy;
  logic [EQ_TAPS*32-1:0] taps;

  axi_regs #(
    .EQ_TAPS        (EQ_TAPS),
    .OUTPUT_LATENCY (FRONT_LATENCY + EQUALIZER_OUTPUT),
    .TAP_LATENCY    (FRONT_LATENCY + EQUALIZER_TAPS)
  ) u_axi (
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .core_rst_n       (core_rst_n),
    .core_in_reset    (core_in_reset),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .committed        (committed),
    .commit_toggle    (commit_toggle),
    .commit_reinit    (commit_reinit),
    .power_0          (power_0),
    .power_pos        (power_pos),
    .power_neg        (power_neg),
    .dispersion       (dispersion),
    .total            (total),
    .weight_amplitude (weight_amplitude),
    .weight_phase     (weight_phase),
    .weight_i         (weight_i),
    .weight_q         (weight_q),
    .windows          (windows),
    .taps             (taps),
    .mbist_start      (mbist_start),
    .mbist_busy       (mbist_busy),
    .mbist_status     (mbist_status),
    .mbist_fail_words (mbist_fail_words)
  );

  // ------------------------------------------------------------------------
  // Port registers and settings in force
  // ------------------------------------------------------------------------

  logic [STEP_COPIES-1:0] step;
  logic [23:0]            sample_main;
  logic [23:0]            sample_div;
  settings_t              settings;
  logic                   reinit;
  logic                   live;

  input_stage #(
    .STEP_COPIES (STEP_COPIES)
  ) u_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .core_in_reset (core_in_reset),
    .scan_en       (scan_en),
    .br_valid      (br_valid),
    .br_main_i     (br_main_i),
    .br_main_q     (br_main_q),
    .br_div_i      (br_div_i),
    .br_div_q      (br_div_q),
    .committed     (committed),
    .commit_toggle (commit_toggle),
    .commit_reinit (commit_reinit),
    .step          (step),
    .sample_main   (sample_main),
    .sample_div    (sample_div),
    .settings      (settings),
    .reinit        (reinit),
    .live          (live)
  );

  // ------------------------------------------------------------------------
  // Settings travelling with their samples
  // ------------------------------------------------------------------------

  localparam int COMBINER_SETTINGS  = 12 + 1 + 8 + 8;
  localparam int EQUALIZER_SETTINGS = 2 + 4 + 1;

  logic [7:0]                    frac_aligned;
  logic [COMBINER_SETTINGS-1:0]  combiner_settings;
  logic [EQUALIZER_SETTINGS-1:0] equalizer_settings;

  step_delay #(
    .DEPTH (DELAY_LINE_LATENCY),
    .WIDTH (8)
  ) u_frac_delay (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .step     (step[STEP_SETTINGS]),
    .scan_en  (scan_en),
    .data_in  (settings.frac),
    .data_out (frac_aligned)
  );

  step_delay #(
    .DEPTH (DELAY_LINE_LATENCY + FARROW_LATENCY),
    .WIDTH (COMBINER_SETTINGS)
  ) u_combiner_delay (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .step     (step[STEP_SETTINGS]),
    .scan_en  (scan_en),
    .data_in  ({settings.main_gain, settings.steer_en, settings.phase_step, settings.amp_step}),
    .data_out (combiner_settings)
  );

  step_delay #(
    .DEPTH (FRONT_LATENCY),
    .WIDTH (EQUALIZER_SETTINGS)
  ) u_equalizer_delay (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .step     (step[STEP_SETTINGS]),
    .scan_en  (scan_en),
    .data_in  ({settings.qam_order, settings.lms_shift, reinit}),
    .data_out (equalizer_settings)
  );

  // ------------------------------------------------------------------------
  // Bulk and fractional alignment
  // ------------------------------------------------------------------------

  logic [23:0] delayed_main;
  logic [23:0] delayed_div;
  logic [23:0] delayed_older;
  logic        delayed_hold;
  logic        delayed_refill;
  logic        delayed_live;

  delay_line u_delay_main (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .step           (step[STEP_MAIN]),
    .scan_en        (scan_en),
    .sample_in      (sample_main),
    .live_in        (live),
    .delay          (settings.delay_main),
    .sample_out     (delayed_main),
    .live_out       (delayed_live),
    .bist_active    (mbist_active),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bank_low_data  (bank_data[0]),
    .bank_high_data (bank_data[1])
  );

  diversity_delay_line u_delay_div (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .step           (step[STEP_DIVERSITY]),
    .scan_en        (scan_en),
    .sample_in      (sample_div),
    .live_in        (live),
    .delay          (settings.delay_div),
    .sample_out     (delayed_div),
    .older_out      (delayed_older),
    .hold_out       (delayed_hold),
    .refill_out     (delayed_refill),
    .bist_active    (mbist_active),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bank_low_data  (bank_data[2]),
    .bank_high_data (bank_data[3])
  );

  logic [23:0] aligned_main;
  logic [23:0] aligned_div;
  logic        aligned_live;

  farrow_interp u_farrow (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .step          (step[STEP_FARROW]),
    .scan_en       (scan_en),
    .diversity_in  (delayed_div),
    .older_in      (delayed_older),
    .hold_in       (delayed_hold),
    .refill_in     (delayed_refill),
    .main_in       (delayed_main),
    .frac          (frac_aligned),
    .live_in       (delayed_live),
    .diversity_out (aligned_div),
    .main_out      (aligned_main),
    .live_out      (aligned_live)
  );

  // ------------------------------------------------------------------------
  // Combiner, detector and steering
  // ------------------------------------------------------------------------

  logic [11:0] combined_i;
  logic [11:0] combined_q;
  logic        combined_live;
  logic        integrate;
  logic        window_last;
  logic        steer_en;
  logic [7:0]  phase_step;
  logic [7:0]  amp_step;

  branch_combiner u_combiner (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .step           (step[STEP_COMBINER]),
    .scan_en        (scan_en),
    .main_in        (aligned_main),
    .diversity_in   (aligned_div),
    .live_in        (aligned_live),
    .main_gain      (combiner_settings[28:17]),
    .steer_en       (combiner_settings[16]),
    .phase_step     (combiner_settings[15:8]),
    .amp_step       (combiner_settings[7:0]),
    .weight_i       (weight_i),
    .weight_q       (weight_q),
    .weight_busy    (weight_busy),
    .c_i            (combined_i),
    .c_q            (combined_q),
    .live_out       (combined_live),
    .integrate      (integrate),
    .window_last    (window_last),
    .steer_en_out   (steer_en),
    .phase_step_out (phase_step),
    .amp_step_out   (amp_step)
  );

  logic        window_done;
  logic [31:0] window_power_0;
  logic [31:0] window_power_pos;
  logic [31:0] window_power_neg;
  logic        window_steer_en;
  logic [7:0]  window_phase_step;
  logic [7:0]  window_amp_step;

  subband_detector u_detector (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .step              (step[STEP_DETECTOR]),
    .c_i               (combined_i),
    .c_q               (combined_q),
    .live              (combined_live),
    .integrate         (integrate),
    .window_last       (window_last),
    .steer_en          (steer_en),
    .phase_step        (phase_step),
    .amp_step          (amp_step),
    .window_done       (window_done),
    .window_power_0    (window_power_0),
    .window_power_pos  (window_power_pos),
    .window_power_neg  (window_power_neg),
    .window_steer_en   (window_steer_en),
    .window_phase_step (window_phase_step),
    .window_amp_step   (window_amp_step)
  );

  steering_controller u_steering (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .window_done       (window_done),
    .window_power_0    (window_power_0),
    .window_power_pos  (window_power_pos),
    .window_power_neg  (window_power_neg),
    .window_steer_en   (window_steer_en),
    .window_phase_step (window_phase_step),
    .window_amp_step   (window_amp_step),
    .busy              (weight_busy),
    .weight_i          (weight_i),
    .weight_q          (weight_q),
    .weight_amplitude  (weight_amplitude),
    .weight_phase      (weight_phase),
    .power_0           (power_0),
    .power_pos         (power_pos),
    .power_neg         (power_neg),
    .dispersion        (dispersion),
    .total             (total),
    .windows           (windows)
  );

  // ------------------------------------------------------------------------
  // Equalizer
  // ------------------------------------------------------------------------

  lms_equalizer #(
    .EQ_TAPS (EQ_TAPS)
  ) u_equalizer (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .step      (step[STEP_EQUALIZER]),
    .live_in   (combined_live),
    .x_i       (combined_i),
    .x_q       (combined_q),
    .qam_order (equalizer_settings[6:5]),
    .lms_shift (equalizer_settings[4:1]),
    .reinit    (equalizer_settings[0]),
    .eq_valid  (eq_valid),
    .eq_i      (eq_i),
    .eq_q      (eq_q),
    .taps      (taps)
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------

  // The chains are stitched in the layout, which drives these ports.
  assign scan_out = '0;

endmodule
