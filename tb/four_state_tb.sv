// ==========================================================================
// four_state_tb.sv
// Unknown values on control outputs after reset
// ==========================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime PERIOD         = 7.5;
  localparam int      RESET_CYCLES   = 16;
  localparam int      SAMPLE_CYCLES  = 400;
  localparam int      TAIL_CYCLES    = 64;
  localparam int      AXI_TIMEOUT    = 64;
  localparam int      MAX_REPORTS    = 10;

  localparam logic [11:0] ADDRESS_COMMIT = 12'h004;
  localparam logic [11:0] ADDRESS_TAP_0  = 12'h200;
  localparam logic [1:0]  RESPONSE_OKAY  = 2'b00;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_n;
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

  // AXI clock rises on every second core edge
  always begin : clock_generator
    #(PERIOD / 2);
    clk        = 1'b1;
    s_axi_aclk = ~s_axi_aclk;
    #(PERIOD / 2);
    clk        = 1'b0;
  end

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
  // Output monitor
  // ==========================================================================

  bit checking;
  bit symbol_seen;
  int symbols;
  int unknown_count;
  int cycle;
  int checked_cycles;

  task automatic check_known(string name, bit unknown, string value);
    if (unknown) begin
      unknown_count++;
      if (unknown_count <= MAX_REPORTS) begin
        $display("four-state: cycle %0d: %s is %s", cycle, name, value);
      end
    end
  endtask

  // Outputs settle between edges, so they are judged at the falling edge
  always @(negedge clk) begin : monitor
    cycle++;
    if (checking) begin
      checked_cycles++;

      check_known("eq_valid",      $isunknown(eq_valid),      $sformatf("%b", eq_valid));
      check_known("s_axi_awready", $isunknown(s_axi_awready), $sformatf("%b", s_axi_awready));
      check_known("s_axi_wready",  $isunknown(s_axi_wready),  $sformatf("%b", s_axi_wready));
      check_known("s_axi_bvalid",  $isunknown(s_axi_bvalid),  $sformatf("%b", s_axi_bvalid));
      check_known("s_axi_arready", $isunknown(s_axi_arready), $sformatf("%b", s_axi_arready));
      check_known("s_axi_rvalid",  $isunknown(s_axi_rvalid),  $sformatf("%b", s_axi_rvalid));

      // responses while valid
      check_known("s_axi_bresp", s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp), $sformatf("%b", s_axi_bresp));
      check_known("s_axi_rresp", s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp), $sformatf("%b", s_axi_rresp));
      check_known("s_axi_rdata", s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata), $sformatf("%h", s_axi_rdata));

      // symbols from the first one on
      if (eq_valid === 1'b1) begin
        symbol_seen = 1'b1;
        symbols++;
      end
      check_known("eq_i", symbol_seen && $isunknown(eq_i), $sformatf("%h", eq_i));
      check_known("eq_q", symbol_seen && $isunknown(eq_q), $sformatf("%h", eq_q));
    end
  end

  // ==========================================================================
  // Samples
  // ==========================================================================

  // A fixed generator keeps the run the same in every simulator
  logic [31:0] generator = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    generator = generator * 32'd1664525 + 32'd1013904223;
    return generator;
  endfunction

  task automatic drive_samples(int cycles);
    logic [31:0] value;
    repeat (cycles) begin
      @(posedge clk);
      #1;
      value     = next_random();
      br_valid  = value[31:29] != 3'd0;
      br_main_i = value[11:0];
      br_main_q = value[23:12];
      value     = next_random();
      br_div_i  = value[11:0];
      br_div_q  = value[23:12];
    end
    @(posedge clk);
    #1;
    br_valid = 1'b0;
  endtask

  // ==========================================================================
  // AXI accesses
  // ==========================================================================

  bit access_failed;

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    int wait_cycles  = 0;

    @(posedge s_axi_aclk);
    #1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_bready  = 1'b1;
    while (!(address_done && data_done) && wait_cycles < AXI_TIMEOUT) begin
      @(posedge s_axi_aclk);
      address_done |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_done    |= s_axi_wvalid && s_axi_wready === 1'b1;
      #1;
      s_axi_awvalid = !address_done;
      s_axi_wvalid  = !data_done;
      wait_cycles++;
    end
    do begin
      @(posedge s_axi_aclk);
      wait_cycles++;
    end while (s_axi_bvalid !== 1'b1 && wait_cycles < AXI_TIMEOUT);
    if (wait_cycles >= AXI_TIMEOUT) begin
      $display("four-state: write to 0x%03h got no response in %0d cycles", address, AXI_TIMEOUT);
      access_failed = 1'b1;
    end else if (s_axi_bresp !== RESPONSE_OKAY) begin
      $display("four-state: write to 0x%03h answered %b", address, s_axi_bresp);
      access_failed = 1'b1;
    end
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address);
    int wait_cycles = 0;

    @(posedge s_axi_aclk);
    #1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_rready  = 1'b1;
    do begin
      @(posedge s_axi_aclk);
      wait_cycles++;
    end while (s_axi_arready !== 1'b1 && wait_cycles < AXI_TIMEOUT);
    #1;
    s_axi_arvalid = 1'b0;
    do begin
      @(posedge s_axi_aclk);
      wait_cycles++;
    end while (s_axi_rvalid !== 1'b1 && wait_cycles < AXI_TIMEOUT);
    if (wait_cycles >= AXI_TIMEOUT) begin
      $display("four-state: read of 0x%03h got no response in %0d cycles", address, AXI_TIMEOUT);
      access_failed = 1'b1;
    end else if (s_axi_rresp !== RESPONSE_OKAY) begin
      $display("four-state: read of 0x%03h answered %b", address, s_axi_rresp);
      access_failed = 1'b1;
    end else begin
      $display("four-state: read of 0x%03h gave 0x%08h", address, s_axi_rdata);
    end
    #1;
    s_axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    bit passed;

    // Functional mode with both resets asserted from the start
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;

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

    // Release
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    checking      = 1'b1;

    // Samples with a commit and a tap read during them
    fork
      drive_samples(SAMPLE_CYCLES);
      begin
        repeat (SAMPLE_CYCLES / 4) @(posedge clk);
        axi_write(ADDRESS_COMMIT, 32'h0000_0001, 4'b0001);
        repeat (SAMPLE_CYCLES / 2) @(posedge clk);
        axi_read(ADDRESS_TAP_0);
      end
    join

    repeat (TAIL_CYCLES) @(posedge clk);

    passed = 1'b1;
    $display("four-state: %0d cycles checked, %0d symbols", checked_cycles, symbols);
    if (unknown_count > 0) begin
      $display("four-state: %0d unknown output values", unknown_count);
      passed = 1'b0;
    end
    if (symbols == 0) begin
      $display("four-state: no symbol left the equalizer");
      passed = 1'b0;
    end
    if (access_failed) begin
      passed = 1'b0;
    end

    if (passed) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
