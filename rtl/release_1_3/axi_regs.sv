// ==========================================================================
// axi_regs.sv
// AXI4-Lite slave with control, status and self-test registers
// ==========================================================================

module axi_regs
  import sdc_pkg::*;
#(
  parameter int EQ_TAPS        = 6,
  parameter int OUTPUT_LATENCY = 0,
  parameter int TAP_LATENCY    = 0
) (
  input  logic                  axi_clk,
  input  logic                  axi_rst_n,
  input  logic                  core_rst_n,
  input  logic                  core_in_reset,

  // write channels
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,

  // read channels
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [11:0]           s_axi_araddr,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,

  // settings and commit
  output settings_t             committed,
  output logic                  commit_toggle,
  output logic                  commit_reinit,

  // status
  input  logic [31:0]           power_0,
  input  logic [31:0]           power_pos,
  input  logic [31:0]           power_neg,
  input  logic [31:0]           dispersion,
  input  logic [31:0]           total,
  input  logic [11:0]           weight_amplitude,
  input  logic [9:0]            weight_phase,
  input  logic [12:0]           weight_i,
  input  logic [12:0]           weight_q,
  input  logic [31:0]           windows,
  input  logic [EQ_TAPS*32-1:0] taps,

  // memory self-test
  output logic                  mbist_start,
  input  logic                  mbist_busy,
  input  logic [7:0]            mbist_status,
  input  logic [4*32-1:0]       mbist_fail_words
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] OFFSET_CTRL       = 12'h000;
  localparam logic [11:0] OFFSET_COMMIT     = 12'h004;
  localparam logic [11:0] OFFSET_DELAY_MAIN = 12'h008;
  localparam logic [11:0] OFFSET_DELAY_DIV  = 12'h00C;
  localparam logic [11:0] OFFSET_FRAC       = 12'h010;
  localparam logic [11:0] OFFSET_MAIN_GAIN  = 12'h014;
  localparam logic [11:0] OFFSET_PHASE_STEP = 12'h018;
  localparam logic [11:0] OFFSET_AMP_STEP   = 12'h01C;
  localparam logic [11:0] OFFSET_LMS_SHIFT  = 12'h020;
  localparam logic [11:0] OFFSET_QAM_ORDER  = 12'h024;
  localparam logic [11:0] OFFSET_POWER_0    = 12'h100;
  localparam logic [11:0] OFFSET_POWER_POS  = 12'h104;
  localparam logic [11:0] OFFSET_POWER_NEG  = 12'h108;
  localparam logic [11:0] OFFSET_DISPERSION = 12'h10C;
  localparam logic [11:0] OFFSET_TOTAL      = 12'h110;
  localparam logic [11:0] OFFSET_WEIGHT     = 12'h114;
  localparam logic [11:0] OFFSET_WEIGHT_IQ  = 12'h118;
  localparam logic [11:0] OFFSET_WINDOWS    = 12'h11C;
  localparam logic [11:0] OFFSET_INFO       = 12'h120;
  localparam logic [11:0] OFFSET_TAPS       = 12'h200;

  localparam logic [11:0] OFFSET_MBIST_CTRL       = 12'h400;
  localparam logic [11:0] OFFSET_MBIST_STATUS     = 12'h404;
  localparam logic [11:0] OFFSET_MBIST_RESERVED_0 = 12'h408;
  localparam logic [11:0] OFFSET_MBIST_RESERVED_1 = 12'h40C;
  localparam logic [11:0] OFFSET_MBIST_FAIL       = 12'h410;

  localparam logic [31:0] INFO_WORD = {8'd0, 8'(TAP_LATENCY), 8'(OUTPUT_LATENCY), 4'd0, 4'(EQ_TAPS)};

  localparam settings_t CONTROL_RESET = '{
    delay_main: 9'd0,
    delay_div:  9'd0,
    frac:       8'd0,
    main_gain:  12'd1024,
    steer_en:   1'b0,
    phase_step: 8'd4,
    amp_step:   8'd16,
    lms_shift:  4'd6,
    qam_order:  2'd0
  };

  // ==========================================================================
  // Write channels
  // ==========================================================================

  logic        address_held;
  logic        data_held;
  logic [11:2] held_address;
  logic [11:0] held_data;
  logic [1:0]  held_strobe;
  logic        write_slverr;

  logic        address_handshake;
  logic        data_handshake;
  logic        write_reached;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic [11:0] write_address;
  logic [11:0] write_data;
  logic [1:0]  write_strobe;
  logic [11:0] write_mask;
  logic        write_mapped;
  logic        write_commit;
  logic        write_self_test;
  logic        write_error;
  logic        write_accepted;
  logic        clear_settings;
  settings_t   control;

  assign address_handshake = s_axi_awvalid & s_axi_awready;
  assign data_handshake    = s_axi_wvalid & s_axi_wready;

  // The write reaches the slave at the edge that completes its second handshake
  assign write_reached = (address_held | address_handshake) & (data_held | data_handshake);

  assign address_held_next = (address_held | address_handshake) & ~write_reached;
  assign data_held_next    = (data_held | data_handshake) & ~write_reached;
  assign bvalid_next       = write_reached | (s_axi_bvalid & ~s_axi_bready);

  // handshake state
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      write_slverr  <= 1'b0;
    end else begin
      address_held  <= address_held_next;
      data_held     <= data_held_next;
      s_axi_awready <= ~address_held_next & ~bvalid_next;
      s_axi_wready  <= ~data_held_next & ~bvalid_next;
      s_axi_bvalid  <= bvalid_next;
      if (write_reached) begin
        write_slverr <= write_error;
      end
    end
  end

  assign s_axi_bresp = {write_slverr, 1'b0};

  // Channel that arrives first. Control fields use bits 11:0 alone, so only
  // those bits and their two strobes are held.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      held_address <= '0;
      held_data    <= '0;
      held_strobe  <= '0;
    end else begin
      if (address_handshake) begin
        held_address <= s_axi_awaddr[11:2];
      end
      if (data_handshake) begin
        held_data   <= s_axi_wdata[11:0];
        held_strobe <= s_axi_wstrb[1:0];
      end
    end
  end

  // write request
  assign write_address = address_held ? {held_address, 2'b00} : {s_axi_awaddr[11:2], 2'b00};
  assign write_data    = data_held ? held_data : s_axi_wdata[11:0];
  assign write_strobe  = data_held ? held_strobe : s_axi_wstrb[1:0];
  assign write_mask    = {{4{write_strobe[1]}}, {8{write_strobe[0]}}};

  // write decode
  always_comb begin
    case (write_address)
      OFFSET_CTRL,
      OFFSET_COMMIT,
      OFFSET_DELAY_MAIN,
      OFFSET_DELAY_DIV,
      OFFSET_FRAC,
      OFFSET_MAIN_GAIN,
      OFFSET_PHASE_STEP,
      OFFSET_AMP_STEP,
      OFFSET_LMS_SHIFT,
      OFFSET_QAM_ORDER,
      OFFSET_MBIST_CTRL: write_mapped = 1'b1;
      default:          write_mapped = 1'b0;
    endcase
  end

  // A START is taken only while the core is in reset and no test runs
  assign write_commit    = write_address == OFFSET_COMMIT;
  assign write_self_test = write_address == OFFSET_MBIST_CTRL;
  assign write_error     = ~write_mapped | (write_commit & core_in_reset) |
                           (write_self_test & (~core_in_reset | mbist_busy));
  assign write_accepted  = write_reached & ~write_error;

  // Both domains in reset at once clear the settings
  assign clear_settings = !axi_rst_n && core_in_reset;

  // An AXI reset alone reloads the control registers from the committed
  // settings rather than clearing them, so they read back the settings in
  // force and the next commit changes only what was written since.
  always_ff @(posedge axi_clk) begin
    if (clear_settings) begin
      control <= CONTROL_RESET;
    end else if (!axi_rst_n) begin
      control <= committed;
    end else if (write_accepted) begin
      case (write_address)
        OFFSET_CTRL:       control.steer_en   <= (write_data[0]    & write_mask[0])    | (control.steer_en   & ~write_mask[0]);
        OFFSET_DELAY_MAIN: control.delay_main <= (write_data[8:0]  & write_mask[8:0])  | (control.delay_main & ~write_mask[8:0]);
        OFFSET_DELAY_DIV:  control.delay_div  <= (write_data[8:0]  & write_mask[8:0])  | (control.delay_div  & ~write_mask[8:0]);
        OFFSET_FRAC:       control.frac       <= (write_data[7:0]  & write_mask[7:0])  | (control.frac       & ~write_mask[7:0]);
        OFFSET_MAIN_GAIN:  control.main_gain  <= (write_data[11:0] & write_mask[11:0]) | (control.main_gain  & ~write_mask[11:0]);
        OFFSET_PHASE_STEP: control.phase_step <= (write_data[7:0]  & write_mask[7:0])  | (control.phase_step & ~write_mask[7:0]);
        OFFSET_AMP_STEP:   control.amp_step   <= (write_data[7:0]  & write_mask[7:0])  | (control.amp_step   & ~write_mask[7:0]);
        OFFSET_LMS_SHIFT:  control.lms_shift  <= (write_data[3:0]  & write_mask[3:0])  | (control.lms_shift  & ~write_mask[3:0]);
        OFFSET_QAM_ORDER:  control.qam_order  <= (write_data[1:0]  & write_mask[1:0])  | (control.qam_order  & ~write_mask[1:0]);
        default:           ;
      endcase
    end
  end

  // The committed settings have no reset of their own. They return to the
  // reset values only at an edge where both domains are in reset, so a
  // reset of one domain alone keeps the settings in force.
  always_ff @(posedge axi_clk) begin
    if (clear_settings) begin
      committed <= CONTROL_RESET;
    end else if (write_accepted && write_commit) begin
      committed <= control;
    end
  end

  // The commit toggle is cleared by the core reset and kept through an AXI
  // reset. Clearing it with the AXI reset would look like a commit to the core.
  always_ff @(posedge axi_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_toggle <= 1'b0;
      commit_reinit <= 1'b0;
    end else if (write_accepted && write_commit) begin
      commit_toggle <= ~commit_toggle;
      commit_reinit <= write_data[0] & write_strobe[0];
    end
  end

  // The START request is high for the AXI cycle after the write, so the
  // self-test sees it at the next two core edges. It is the only self-test
  // state kept in this domain.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_accepted & write_self_test & write_data[0] & write_strobe[0];
    end
  end

  // ==========================================================================
  // Read channels
  // ==========================================================================

  logic        read_handshake;
  logic        rvalid_next;
  logic [11:0] read_address;
  logic [31:0] read_word;
  logic        read_mapped;
  logic        read_status;
  logic        read_self_test;
  logic        read_error;
  logic        read_slverr;

  assign read_handshake = s_axi_arvalid & s_axi_arready;
  assign rvalid_next    = read_handshake | (s_axi_rvalid & ~s_axi_rready);
  assign read_address   = {s_axi_araddr[11:2], 2'b00};

  // read mux
  always_comb begin
    read_word   = '0;
    read_mapped = 1'b1;
    case (read_address)
      OFFSET_CTRL:       read_word = 32'(control.steer_en);
      OFFSET_DELAY_MAIN: read_word = 32'(control.delay_main);
      OFFSET_DELAY_DIV:  read_word = 32'(control.delay_div);
      OFFSET_FRAC:       read_word = 32'(control.frac);
      OFFSET_MAIN_GAIN:  read_word = 32'(control.main_gain);
      OFFSET_PHASE_STEP: read_word = 32'(control.phase_step);
      OFFSET_AMP_STEP:   read_word = 32'(control.amp_step);
      OFFSET_LMS_SHIFT:  read_word = 32'(control.lms_shift);
      OFFSET_QAM_ORDER:  read_word = 32'(control.qam_order);
      OFFSET_POWER_0:    read_word = power_0;
      OFFSET_POWER_POS:  read_word = power_pos;
      OFFSET_POWER_NEG:  read_word = power_neg;
      OFFSET_DISPERSION: read_word = dispersion;
      OFFSET_TOTAL:      read_word = total;
      OFFSET_WEIGHT:     read_word = {6'd0, weight_phase, 4'd0, weight_amplitude};
      OFFSET_WEIGHT_IQ:  read_word = {{3{weight_q[12]}}, weight_q, {3{weight_i[12]}}, weight_i};
      OFFSET_WINDOWS:    read_word = windows;
      OFFSET_INFO:       read_word = INFO_WORD;
      OFFSET_MBIST_STATUS:     read_word = 32'(mbist_status);
      OFFSET_MBIST_CTRL,
      OFFSET_MBIST_RESERVED_0,
      OFFSET_MBIST_RESERVED_1: read_word = '0;
      default: begin
        read_mapped = 1'b0;
        for (int tap = 0; tap < EQ_TAPS; tap++) begin
          if (read_address == OFFSET_TAPS + 12'(4 * tap)) begin
            read_word   = taps[32*tap +: 32];
            read_mapped = 1'b1;
          end
        end
        for (int bank = 0; bank < 4; bank++) begin
          if (read_address == OFFSET_MBIST_FAIL + 12'(4 * bank)) begin
            read_word   = mbist_fail_words[32*bank +: 32];
            read_mapped = 1'b1;
          end
        end
      end
    endcase
  end

  // Status registers, INFO and the taps included, lie at 0x100 and above.
  // The self-test registers at 0x400 to 0x41C answer in a core reset too.
  assign read_status    = |read_address[11:8];
  assign read_self_test = read_address[11:5] == OFFSET_MBIST_CTRL[11:5];
  assign read_error     = ~read_mapped | (read_status & ~read_self_test & core_in_reset);

  // read response
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rdata   <= '0;
      read_slverr   <= 1'b0;
    end else begin
      s_axi_arready <= ~rvalid_next;
      s_axi_rvalid  <= rvalid_next;
      if (read_handshake) begin
        s_axi_rdata <= read_error ? 32'd0 : read_word;
        read_slverr <= read_error;
      end
    end
  end

  assign s_axi_rresp = {read_slverr, 1'b0};

endmodule
