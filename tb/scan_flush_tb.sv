// ==========================================================================
// scan_flush_tb.sv
// Scan shift through every chain of the netlist
// ==========================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int      CHAINS     = 8;
  localparam int      MAX_LENGTH = 4096;
  localparam int      MARGIN     = 128;
  localparam realtime PERIOD     = 40.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic        s_axi_aclk;
  logic        s_axi_aresetn;

  logic        br_valid;
  logic [11:0] br_main_i;
  logic [11:0] br_main_q;
  logic [11:0] br_div_i;
  logic [11:0] br_div_q;
  logic        eq_valid;
  logic [11:0] eq_i;
  logic [11:0] eq_q;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  combiner_equalizer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .br_valid      (br_valid),
    .br_main_i     (br_main_i),
    .br_main_q     (br_main_q),
    .br_div_i      (br_div_i),
    .br_div_q      (br_div_q),
    .eq_valid      (eq_valid),
    .eq_i          (eq_i),
    .eq_q          (eq_q),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  int  expected_length [CHAINS];
  bit  inverted        [CHAINS];
  int  shifts;

  function automatic bit read_chains();
    int chains;
    int value;
    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
      $display("scan: +scan_chains is missing or not %0d", CHAINS);
      return 1'b0;
    end
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), value)
          || value < 1 || value > MAX_LENGTH) begin
        $display("scan: +scan_length_%0d is missing or out of range", chain);
        return 1'b0;
      end
      expected_length[chain] = value;
      if (value + MARGIN > shifts) begin
        shifts = value + MARGIN;
      end
      if (!$value$plusargs($sformatf("scan_invert_%0d=%%d", chain), value) || value > 1) begin
        $display("scan: +scan_invert_%0d is missing or not 0 or 1", chain);
        return 1'b0;
      end
      inverted[chain] = value[0];
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Each chain gets its own 16-bit maximal-length sequence, started from a
  // different seed, so that a chain that reaches another's output is seen.
  logic [CHAINS-1:0] pattern  [MAX_LENGTH + MARGIN + 1];
  logic [CHAINS-1:0] observed [MAX_LENGTH + MARGIN + 1];

  task automatic make_pattern();
    logic [15:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 16'hACE1 ^ (16'h1357 * (chain + 1));
    end
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[shift][chain] = state[chain][0];
        state[chain]          = {state[chain][0] ^ state[chain][2] ^ state[chain][3] ^ state[chain][5],
                                 state[chain][15:1]};
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Inputs change and outputs are sampled at the falling edge, half a period
  // away from the shifting edge.
  task automatic shift_all();
    scan_in = pattern[0];
    for (int shift = 1; shift <= shifts; shift++) begin
      #(PERIOD / 2);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      observed[shift] = scan_out;
      if (shift < shifts) begin
        scan_in = pattern[shift];
      end
    end
  endtask

  // ==========================================================================
  // Check
  // ==========================================================================

  function automatic bit check_chain(int chain);
    int   length   = expected_length[chain];
    int   measured = -1;
    int   unknown  = 0;
    int   wrong    = 0;
    int   first    = -1;
    logic expected;

    for (int shift = 1; shift <= shifts; shift++) begin
      if (!$isunknown(observed[shift][chain])) begin
        measured = shift;
        break;
      end
    end

    for (int shift = length; shift <= shifts; shift++) begin
      expected = pattern[shift - length][chain] ^ inverted[chain];
      if ($isunknown(observed[shift][chain])) begin
        unknown++;
      end else if (observed[shift][chain] !== expected) begin
        wrong++;
        if (first < 0) begin
          first = shift;
        end
      end
    end

    if (measured < 0) begin
      $display("scan: chain %0d: no known value in %0d shifts, expected length %0d",
               chain, shifts, length);
      return 1'b0;
    end
    $display("scan: chain %0d: length %0d, expected %0d", chain, measured, length);
    if (measured != length) begin
      $display("scan: chain %0d: wrong length", chain);
      return 1'b0;
    end
    if (unknown > 0) begin
      $display("scan: chain %0d: X on scan_out in %0d of %0d shifts after the chain filled",
               chain, unknown, shifts - length + 1);
      return 1'b0;
    end
    if (wrong > 0) begin
      $display("scan: chain %0d: %0d of %0d bits differ, the first after shift %0d",
               chain, wrong, shifts - length + 1, first);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    bit passed;

    // Shift mode with both resets inactive
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    s_axi_aclk    = 1'b0;
    scan_in       = '0;

    br_valid      = 1'b0;
    br_main_i     = '0;
    br_main_q     = '0;
    br_div_i      = '0;
    br_div_q      = '0;

    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;

    passed = read_chains();

    if (passed) begin
      make_pattern();
      shift_all();
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!check_chain(chain)) begin
          passed = 1'b0;
        end
      end
      $display("scan: %0d shifts at %0.1f ns", shifts, PERIOD);
    end

    if (passed) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
