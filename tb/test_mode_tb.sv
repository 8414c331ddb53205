// ==========================================================================
// test_mode_tb.sv
// Reset pins and AXI clock in test mode
// ==========================================================================

`timescale 1ns / 1ps

module test_mode_tb;

  localparam int MAX_ERRORS      = 20;
  localparam int AXI_TIMEOUT     = 32;
  localparam int SYMBOL_TIMEOUT  = 64;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int RESET_CYCLES    = 24;

  // symbol 0 leaves with eq_valid high after edge E(17) + 1
  localparam int FIRST_SYMBOL_EDGE = 19;

  localparam logic [11:0] ADDRESS_COMMIT    = 12'h004;
  localparam logic [11:0] ADDRESS_MAIN_GAIN = 12'h014;
  localparam logic [11:0] ADDRESS_WEIGHT    = 12'h114;
  localparam logic [11:0] ADDRESS_WINDOWS   = 12'h11C;
  localparam logic [11:0] ADDRESS_INFO      = 12'h120;

  localparam logic [31:0] INFO_WORD        = 32'h000B_1004;
  localparam logic [31:0] MAIN_GAIN_RESET  = 32'd1024;
  localparam logic [31:0] MAIN_GAIN_WRITE  = 32'h0000_05A5;
  localparam logic [31:0] WEIGHT_RESET     = 32'd1024;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  real         period_ns = 7.5;
  bit          clock_run = 1'b0;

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

  // s_axi_aclk stays low, because test mode clocks the AXI domain from clk
  always begin : clock_generator
    wait (clock_run);
    #(period_ns / 2.0);
    clk = 1'b1;
    #(period_ns / 2.0);
    clk = 1'b0;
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
  // Error reporting
  // ==========================================================================

  int cycle       = 0;
  int error_count = 0;

  function automatic void report(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk)
    cycle++;

  // ==========================================================================
  // Samples and symbols
  // ==========================================================================

  // The bench keeps its own generator, so a seed gives the same run in every simulator
  logic [31:0] generator = 32'h2468_ACE1;

  function automatic logic [31:0] next_random();
    generator = generator * 32'd1664525 + 32'd1013904223;
    return generator;
  endfunction

  bit samples_on = 1'b0;
  bit core_held  = 1'b0;
  int symbols    = 0;

  // a sample at every edge while enabled
  always @(negedge clk) begin : sample_driver
    logic [31:0] value;
    br_valid = samples_on;
    value    = next_random();
    {br_main_i, br_main_q} = value[23:0] & 24'h3FF_3FF;
    value    = next_random();
    {br_div_i, br_div_q}   = value[23:0] & 24'h3FF_3FF;
  end

  // symbols counted, and none while rst_n is low
  always @(negedge clk) begin : symbol_monitor
    if (eq_valid === 1'b1) begin
      symbols++;
      if (core_held)
        report("eq_valid high while rst_n is low");
    end
  end

  // ==========================================================================
  // AXI accesses on clk
  // ==========================================================================

  // Requests change at the falling edge and handshakes are judged there,
  // half a period before the edge that completes them.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    bit address_now;
    bit data_now;
    int wait_cycles  = 0;

    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 1'b1;
    while (!(address_done && data_done) && wait_cycles < AXI_TIMEOUT) begin
      #(period_ns / 4.0);
      address_now = s_axi_awvalid && s_axi_awready === 1'b1;
      data_now    = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge clk);
      address_done |= address_now;
      data_done    |= data_now;
      s_axi_awvalid = !address_done;
      s_axi_wvalid  = !data_done;
      wait_cycles++;
    end
    while (s_axi_bvalid !== 1'b1 && wait_cycles < AXI_TIMEOUT) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (wait_cycles >= AXI_TIMEOUT)
      report($sformatf("write to 0x%03h got no response", address));
    else if (s_axi_bresp !== expected)
      report($sformatf("write to 0x%03h answered %b, expected %b", address, s_axi_bresp, expected));
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [1:0] expected,
                          input bit check_data, input logic [31:0] data);
    bit address_done = 1'b0;
    bit address_now;
    int wait_cycles  = 0;

    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_rready  = 1'b1;
    while (!address_done && wait_cycles < AXI_TIMEOUT) begin
      #(period_ns / 4.0);
      address_now = s_axi_arready === 1'b1;
      @(negedge clk);
      address_done  = address_now;
      s_axi_arvalid = !address_done;
      wait_cycles++;
    end
    while (s_axi_rvalid !== 1'b1 && wait_cycles < AXI_TIMEOUT) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (wait_cycles >= AXI_TIMEOUT)
      report($sformatf("read of 0x%03h got no response", address));
    else if (s_axi_rresp !== expected)
      report($sformatf("read of 0x%03h answered %b, expected %b", address, s_axi_rresp, expected));
    else if (check_data && s_axi_rdata !== data)
      report($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, s_axi_rdata, data));
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic wait_symbol();
    int wait_cycles = 0;
    do begin
      @(posedge clk);
      #(period_ns / 8.0);
      wait_cycles++;
    end while (eq_valid !== 1'b1 && wait_cycles < SYMBOL_TIMEOUT);
    if (eq_valid !== 1'b1)
      report($sformatf("no symbol within %0d cycles", SYMBOL_TIMEOUT));
  endtask

  // The pin falls between edges, so only a reset that acts at once clears
  // the outputs before the next edge.
  task automatic axi_reset_pulse();
    @(posedge clk);
    #(period_ns / 8.0);
    s_axi_aresetn = 1'b0;
    #(period_ns / 8.0);
    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
      report($sformatf("AXI READY outputs %b%b%b before any edge of the AXI reset",
                       s_axi_awready, s_axi_wready, s_axi_arready));
    repeat (4) @(negedge clk);
    s_axi_aresetn = 1'b1;
  endtask

  task automatic core_reset_pulse();
    wait_symbol();
    rst_n     = 1'b0;
    core_held = 1'b1;
    #(period_ns / 8.0);
    if (eq_valid !== 1'b0)
      report("eq_valid still high after rst_n fell");

    // status and commit refused, control registers kept
    axi_read(ADDRESS_WINDOWS, SLVERR, 1'b1, 32'd0);
    axi_read(ADDRESS_INFO, SLVERR, 1'b1, 32'd0);
    axi_write(ADDRESS_COMMIT, 32'd0, SLVERR);
    axi_read(ADDRESS_MAIN_GAIN, OKAY, 1'b1, MAIN_GAIN_RESET);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n     = 1'b1;
    core_held = 1'b0;
  endtask

  // first symbol after the release, from the edge that accepts sample 0
  task automatic check_first_symbol();
    int edges = 0;
    do begin
      @(posedge clk);
      #(period_ns / 8.0);
      edges++;
    end while (eq_valid !== 1'b1 && edges < SYMBOL_TIMEOUT);
    if (edges != FIRST_SYMBOL_EDGE)
      report($sformatf("first symbol after the core reset at edge %0d, expected %0d", edges, FIRST_SYMBOL_EDGE));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    int seed;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed))
      generator = generator ^ 32'(seed);

    test_mode     = 1'b1;
    scan_en       = 1'b0;
    scan_in       = '0;
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
    clock_run     = 1'b1;

    repeat (4) @(negedge clk);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (2) @(negedge clk);

    // AXI reset returns a written control register to its reset value
    axi_read(ADDRESS_INFO, OKAY, 1'b1, INFO_WORD);
    axi_write(ADDRESS_MAIN_GAIN, MAIN_GAIN_WRITE, OKAY);
    axi_read(ADDRESS_MAIN_GAIN, OKAY, 1'b1, MAIN_GAIN_WRITE);
    axi_reset_pulse();
    axi_read(ADDRESS_MAIN_GAIN, OKAY, 1'b1, MAIN_GAIN_RESET);

    // core reset in traffic
    samples_on = 1'b1;
    core_reset_pulse();
    check_first_symbol();
    axi_read(ADDRESS_WINDOWS, OKAY, 1'b1, 32'd0);
    axi_read(ADDRESS_WEIGHT, OKAY, 1'b1, WEIGHT_RESET);
    axi_read(ADDRESS_INFO, OKAY, 1'b1, INFO_WORD);
    samples_on = 1'b0;
    repeat (8) @(negedge clk);

    if (symbols == 0)
      report("no symbol seen");
    $display("cycles %0d, symbols %0d", cycle, symbols);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // watchdog
  initial begin : watchdog
    wait (clock_run);
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    report($sformatf("watchdog: no end of run within %0d cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
