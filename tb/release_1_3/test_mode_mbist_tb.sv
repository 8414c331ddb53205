// ==========================================================================
// test_mode_mbist_tb.sv
// Memory self-test run in test mode
// ==========================================================================

`timescale 1ns / 1ps

module test_mode_mbist_tb;

  localparam int MAX_ERRORS      = 20;
  localparam int AXI_TIMEOUT     = 32;
  localparam int WATCHDOG_EDGES  = 40_000;
  localparam int TEST_EDGES      = 5124;

  // symbol 0 leaves with eq_valid high after edge E(17) + 1
  localparam int FIRST_SYMBOL_EDGE = 18;

  localparam logic [11:0] MBIST_CTRL   = 12'h400;
  localparam logic [11:0] MBIST_STATUS = 12'h404;
  localparam logic [11:0] MBIST_FAIL_0 = 12'h410;
  localparam logic [11:0] RESERVED     = 12'h408;

  localparam logic [31:0] IDLE    = 32'h0;
  localparam logic [31:0] BUSY    = 32'h1;
  localparam logic [31:0] DONE    = 32'h2;
  localparam logic [31:0] ABORTED = 32'h4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  real         period_ns      = 7.5;
  int          release_offset = 1000;
  bit          clock_run      = 1'b0;

  // Edges are numbered from the first rising edge of clk. fallen_edge is
  // the rising edge before the latest falling one.
  int          edge_now    = -1;
  int          fallen_edge = -1;

  logic        clk        = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_n         = 1'b0;
  logic        s_axi_aresetn = 1'b0;

  logic        br_valid  = 1'b0;
  logic [11:0] br_main_i = '0;
  logic [11:0] br_main_q = '0;
  logic [11:0] br_div_i  = '0;
  logic [11:0] br_div_q  = '0;
  logic        eq_valid;
  logic [11:0] eq_i;
  logic [11:0] eq_q;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic [7:0]  scan_out;

  // s_axi_aclk stays low, because test mode clocks the AXI domain from clk
  always begin : clock_generator
    wait (clock_run);
    #(period_ns / 2.0);
    edge_now++;
    clk = 1'b1;
    #(period_ns / 2.0);
    fallen_edge = edge_now;
    clk         = 1'b0;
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
    .test_mode     (1'b1),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int error_count = 0;

  function automatic void report(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR edge %0d: %s", edge_now, message);
  endfunction

  // ==========================================================================
  // Waits
  // ==========================================================================

  // falling edge after rising edge n
  task automatic after_edge(int n);
    if (fallen_edge > n)
      report($sformatf("bench timing: a step due after edge %0d starts after edge %0d", n, fallen_edge));
    while (fallen_edge < n)
      @(negedge clk);
  endtask

  // ==========================================================================
  // AXI accesses on clk
  // ==========================================================================

  // Requests change at the falling edge and READY is judged a quarter period
  // later, so the access reaches the slave at the next rising edge when it
  // is high. A target of -1 takes the next rising edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input int target,
                           output logic [1:0] response, output int reached);
    bit ready;
    int waits = 0;

    after_edge(target < 0 ? fallen_edge : target - 1);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    do begin
      #(period_ns / 4.0);
      ready = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      @(negedge clk);
      waits++;
    end while (!ready && waits < AXI_TIMEOUT);
    reached       = fallen_edge;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;

    response = 2'bxx;
    do begin
      #(period_ns / 4.0);
      ready    = s_axi_bvalid === 1'b1;
      response = s_axi_bresp;
      @(negedge clk);
      waits++;
    end while (!ready && waits < AXI_TIMEOUT);
    if (!ready)
      report($sformatf("write to 0x%03h got no response", address));
    if (target >= 0 && reached != target)
      report($sformatf("write to 0x%03h reached the slave at edge %0d, not %0d", address, reached, target));
  endtask

  task automatic axi_read(input logic [11:0] address, input int target, output logic [31:0] data,
                          output logic [1:0] response, output int reached);
    bit ready;
    int waits = 0;

    after_edge(target < 0 ? fallen_edge : target - 1);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    do begin
      #(period_ns / 4.0);
      ready = s_axi_arready === 1'b1;
      @(negedge clk);
      waits++;
    end while (!ready && waits < AXI_TIMEOUT);
    reached       = fallen_edge;
    s_axi_arvalid = 1'b0;

    data     = 'x;
    response = 2'bxx;
    do begin
      #(period_ns / 4.0);
      ready    = s_axi_rvalid === 1'b1;
      data     = s_axi_rdata;
      response = s_axi_rresp;
      @(negedge clk);
      waits++;
    end while (!ready && waits < AXI_TIMEOUT);
    if (!ready)
      report($sformatf("read of 0x%03h got no response", address));
    if (target >= 0 && reached != target)
      report($sformatf("read of 0x%03h reached the slave at edge %0d, not %0d", address, reached, target));
  endtask

  task automatic expect_write(string name, logic [11:0] address, logic [31:0] data, logic [1:0] expected,
                              int target, output int reached);
    logic [1:0] response;
    axi_write(address, data, target, response, reached);
    if (response !== expected)
      report($sformatf("%s: write of 0x%08h to 0x%03h at edge %0d answered %b, expected %b", name, data, address,
                       reached, response, expected));
  endtask

  task automatic expect_read(string name, logic [11:0] address, logic [31:0] expected, int target = -1);
    logic [31:0] data;
    logic [1:0]  response;
    int          reached;
    axi_read(address, target, data, response, reached);
    if (response !== OKAY || data !== expected)
      report($sformatf("%s: read of 0x%03h at edge %0d gave 0x%08h %b, expected 0x%08h OKAY", name, address,
                       reached, data, response, expected));
  endtask

  task automatic expect_results(string name, logic [31:0] status);
    expect_read(name, MBIST_STATUS, status);
    for (int bank = 0; bank < 4; bank++)
      expect_read(name, MBIST_FAIL_0 + 12'(4 * bank), 32'h0);
  endtask

  // ==========================================================================
  // Samples and symbols
  // ==========================================================================

  logic [31:0] generator = 32'h1357_9BDF;
  bit          samples_on = 1'b0;

  function automatic logic [31:0] next_random();
    generator = generator * 32'd1664525 + 32'd1013904223;
    return generator;
  endfunction

  // A release due after an edge while an access is in progress
  int release_after = -1;

  always @(negedge clk) begin : release_driver
    if (release_after >= 0 && fallen_edge == release_after) begin
      rst_n         = 1'b1;
      release_after = -1;
    end
  end

  // a sample at every edge while enabled
  always @(negedge clk) begin : sample_driver
    logic [31:0] value;
    br_valid = samples_on;
    value    = next_random();
    {br_main_i, br_main_q} = value[23:0] & 24'h3FF_3FF;
    value    = next_random();
    {br_div_i, br_div_q}   = value[23:0] & 24'h3FF_3FF;
  end

  // The first sample is taken at edge first. eq_valid must stay low up to
  // edge first + 18 and be high after it.
  task automatic check_first_symbol(string name, int first);
    for (int n = first; n <= first + FIRST_SYMBOL_EDGE; n++) begin
      after_edge(n);
      if (eq_valid !== (n == first + FIRST_SYMBOL_EDGE))
        report($sformatf("%s: eq_valid %b after edge E(0) + %0d", name, eq_valid, n - first));
    end
    if ($isunknown({eq_i, eq_q}))
      report($sformatf("%s: unknown symbol", name));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    int start;
    int release_edge;
    int reached;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("release_offset=%d", release_offset));
    if (release_offset < 60 || release_offset > TEST_EDGES - 10)
      report($sformatf("release offset %0d outside 60 to %0d", release_offset, TEST_EDGES - 10));
    clock_run = 1'b1;

    // both resets, then the core alone in reset
    after_edge(16);
    s_axi_aresetn = 1'b1;
    rst_n         = 1'b1;
    after_edge(20);
    expect_read("registers clear after power-up", MBIST_STATUS, IDLE);
    expect_write("START refused while the core runs", MBIST_CTRL, 32'h1, SLVERR, -1, reached);
    expect_read("START refused while the core runs", MBIST_STATUS, IDLE);

    // passed test
    after_edge(fallen_edge + 1);
    rst_n = 1'b0;
    expect_write("START accepted in core reset", MBIST_CTRL, 32'h1, OKAY, fallen_edge + 3, start);
    expect_read("BUSY while the test runs", MBIST_STATUS, BUSY, start + 100);
    expect_write("START refused while the test runs", MBIST_CTRL, 32'h1, SLVERR, start + 200, reached);
    expect_read("BUSY up to A + 5124", MBIST_STATUS, BUSY, start + TEST_EDGES - 3);
    expect_read("DONE from A + 5125", MBIST_STATUS, DONE, start + TEST_EDGES + 1);
    expect_results("passed test", DONE);
    expect_read("reserved word reads 0", RESERVED, 32'h0);

    // Release during a test. The unit sees the bypassed rst_n at R, so
    // BUSY falls and ABORTED is set at R + 2. Samples are held off until
    // the macros have left the test.
    expect_write("START accepted in core reset", MBIST_CTRL, 32'h1, OKAY, -1, start);
    release_edge = start + release_offset;
    after_edge(release_edge - 1);
    rst_n = 1'b1;
    expect_read("BUSY up to R + 2", MBIST_STATUS, BUSY, release_edge + 2);
    expect_results("test aborted by a release", ABORTED);

    // The core runs from the release, with no hold. Samples are switched
    // on between falling edges, so that the first is taken two edges later.
    after_edge(fallen_edge + 2);
    #(period_ns / 4.0);
    samples_on = 1'b1;
    check_first_symbol("first symbol after an aborted test", fallen_edge + 2);
    #(period_ns / 4.0);
    samples_on = 1'b0;
    after_edge(fallen_edge + 40);

    // a second release, with ABORTED read at R + 3
    rst_n = 1'b0;
    expect_write("START accepted in core reset", MBIST_CTRL, 32'h1, OKAY, fallen_edge + 4, start);
    expect_read("BUSY while the test runs", MBIST_STATUS, BUSY, start + 50);
    release_edge = start + release_offset;
    after_edge(release_edge - 1);
    rst_n = 1'b1;
    expect_read("ABORTED from R + 3", MBIST_STATUS, ABORTED, release_edge + 3);

    // START one edge before the release, taken and then aborted
    after_edge(fallen_edge + 4);
    rst_n = 1'b0;
    release_edge  = fallen_edge + 6;
    release_after = release_edge - 1;
    expect_write("START at R - 1 answers OKAY", MBIST_CTRL, 32'h1, OKAY, release_edge - 1, start);
    expect_results("START at R - 1 aborted", ABORTED);

    $display("edges %0d", edge_now);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // watchdog
  initial begin : watchdog
    wait (clock_run);
    wait (edge_now >= WATCHDOG_EDGES);
    report($sformatf("watchdog: no end of run within %0d edges", WATCHDOG_EDGES));
    $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
