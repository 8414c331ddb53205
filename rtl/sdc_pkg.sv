// ==========================================================================
// sdc_pkg.sv
// Shared types of the combiner and equalizer
// ==========================================================================

package sdc_pkg;

  // settings in force, one set per sample
  typedef struct packed {
    logic [8:0]  delay_main;
    logic [8:0]  delay_div;
    logic [7:0]  frac;
    logic [11:0] main_gain;
    logic        steer_en;
    logic [7:0]  phase_step;
    logic [7:0]  amp_step;
    logic [3:0]  lms_shift;
    logic [1:0]  qam_order;
  } settings_t;

  // window and steering constants
  localparam int WINDOW_SAMPLES = 2048;
  localparam int SETTLE_SAMPLES = 64;

endpackage
