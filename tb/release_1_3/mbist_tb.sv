// ==========================================================================
// mbist_tb.sv
// Release 1.3 memory self-test testbench
// ==========================================================================

`timescale 1ns / 1ps

module mbist_tb;

  import mbist_bench_pkg::*;

  localparam int          MAX_MESSAGES   = 40;
  localparam int          WATCHDOG_EDGES = 600_000;

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam logic [11:0] CTRL         = 12'h000;
  localparam logic [11:0] COMMIT       = 12'h004;
  localparam logic [11:0] DELAY_MAIN   = 12'h008;
  localparam logic [11:0] DELAY_DIV    = 12'h00C;
  localparam logic [11:0] FRAC         = 12'h010;
  localparam logic [11:0] MAIN_GAIN    = 12'h014;
  localparam logic [11:0] LMS_SHIFT    = 12'h020;
  localparam logic [11:0] QAM_ORDER    = 12'h024;
  localparam logic [11:0] POWER_0      = 12'h100;
  localparam logic [11:0] MBIST_CTRL   = 12'h400;
  localparam logic [11:0] MBIST_STATUS = 12'h404;
  localparam logic [11:0] MBIST_FAIL   = 12'h410;

  localparam logic [31:0] BUSY    = 32'h1;
  localparam logic [31:0] DONE    = 32'h2;
  localparam logic [31:0] ABORTED = 32'h4;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real         period_ns   = 7.5;
  realtime     half_period = 3.75;
  bit          clock_run   = 1'b0;
  logic        clk         = 1'b0;
  logic        s_axi_aclk  = 1'b0;
  logic        test_mode   = 1'b0;
  event        axi_edge;

  // Edges are numbered from the first rising edge of clk. fallen_edge is
  // the rising edge before the latest falling one. The AXI clock rises at
  // even edges. In test mode the AXI domain runs on clk and s_axi_aclk
  // stays low, so that a slave still on s_axi_aclk would hang the run.
  int          edge_now    = -1;
  int          fallen_edge = -1;

  always begin : clock_generator
    wait (clock_run);
    #(half_period);
    edge_now++;
    clk = 1'b1;
    if (!test_mode)
      s_axi_aclk = ~s_axi_aclk;
    if (test_mode || s_axi_aclk)
      -> axi_edge;
    #(half_period);
    fallen_edge = edge_now;
    clk         = 1'b0;
  end

  // ==========================================================================
  // Design and reference
  // ==========================================================================

  logic        rst_n           = 1'b0;
  logic        reference_rst_n = 1'b0;
  logic        s_axi_aresetn   = 1'b0;

  logic        br_valid  = 1'b0;
  logic [11:0] br_main_i = '0;
  logic [11:0] br_main_q = '0;
  logic [11:0] br_div_i  = '0;
  logic [11:0] br_div_q  = '0;

  logic        s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bready  = 1'b1;
  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_rready  = 1'b1;

  logic        eq_valid;
  logic [11:0] eq_i;
  logic [11:0] eq_q;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [7:0]  scan_out;

  logic        reference_eq_valid;
  logic [11:0] reference_eq_i;
  logic [11:0] reference_eq_q;
  logic [7:0]  reference_scan_out;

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
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Release 1.2 under renamed modules, which has no self-test. It sees the
  // same samples and AXI requests, its own core reset, and its responses
  // are not used. Its outputs are what 1.3 must give with no test.
  reference_combiner_equalizer reference (
    .clk           (clk),
    .rst_n         (reference_rst_n),
    .br_valid      (br_valid),
    .br_main_i     (br_main_i),
    .br_main_q     (br_main_q),
    .br_div_i      (br_div_i),
    .br_div_q      (br_div_q),
    .eq_valid      (reference_eq_valid),
    .eq_i          (reference_eq_i),
    .eq_q          (reference_eq_q),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (reference_scan_out)
  );

  // ==========================================================================
  // Named checks
  // ==========================================================================

  string check_names [$];
  int    check_errors [string];
  int    check_passes [string];
  int    error_count = 0;
  int    printed     = 0;

  function automatic void check(string name, bit ok, string message = "");
    if (!check_errors.exists(name)) begin
      check_errors[name] = 0;
      check_passes[name] = 0;
      check_names.push_back(name);
    end
    if (ok)
      check_passes[name]++;
    else begin
      check_errors[name]++;
      error_count++;
      printed++;
      if (printed <= MAX_MESSAGES)
        $display("ERROR edge %0d: %s: %s", edge_now, name, message);
    end
  endfunction

  // ==========================================================================
  // Macro checks
  // ==========================================================================

  // expected test window at the macro pins
  bit judging      = 1'b0;
  int test_start   = NEVER;
  int access_last  = NEVER;
  int enable_last  = NEVER;
  int busy_last    = NEVER;

  `define MBIST_MACRO_CHECK(INSTANCE, MACRO, LABEL)            \
  mbist_macro_check #(.NAME (LABEL)) INSTANCE (                \
    .clk              (clk),                                   \
    .edge_now         (edge_now),                              \
    .judging          (judging),                               \
    .test_start       (test_start),                            \
    .access_last      (access_last),                           \
    .enable_last      (enable_last),                           \
    .busy_last        (busy_last),                             \
    .clock_edges      (MACRO.clock_edges),                     \
    .bist_clock_edges (MACRO.bist_clock_edges),                \
    .a_men            (MACRO.A_MEN),                           \
    .a_wen            (MACRO.A_WEN),                           \
    .a_ren            (MACRO.A_REN),                           \
    .a_bm             (MACRO.A_BM),                            \
    .a_dly            (MACRO.A_DLY),                           \
    .a_bist_en        (MACRO.A_BIST_EN),                       \
    .a_bist_men       (MACRO.A_BIST_MEN),                      \
    .a_bist_wen       (MACRO.A_BIST_WEN),                      \
    .a_bist_ren       (MACRO.A_BIST_REN),                      \
    .a_bist_addr      (MACRO.A_BIST_ADDR),                     \
    .a_bist_din       (MACRO.A_BIST_DIN),                      \
    .a_bist_bm        (MACRO.A_BIST_BM),                       \
    .b_men            (MACRO.B_MEN),                           \
    .b_wen            (MACRO.B_WEN),                           \
    .b_ren            (MACRO.B_REN),                           \
    .b_dly            (MACRO.B_DLY),                           \
    .b_bist_en        (MACRO.B_BIST_EN),                       \
    .b_bist_men       (MACRO.B_BIST_MEN),                      \
    .b_bist_wen       (MACRO.B_BIST_WEN),                      \
    .b_bist_ren       (MACRO.B_BIST_REN),                      \
    .b_bist_addr      (MACRO.B_BIST_ADDR),                     \
    .b_bist_din       (MACRO.B_BIST_DIN),                      \
    .b_bist_bm        (MACRO.B_BIST_BM)                        \
  );

  `MBIST_MACRO_CHECK(u_check_0, dut.u_delay_main.u_bank_low.u_macro,  "bank 0")
  `MBIST_MACRO_CHECK(u_check_1, dut.u_delay_main.u_bank_high.u_macro, "bank 1")
  `MBIST_MACRO_CHECK(u_check_2, dut.u_delay_div.u_bank_low.u_macro,   "bank 2")
  `MBIST_MACRO_CHECK(u_check_3, dut.u_delay_div.u_bank_high.u_macro,  "bank 3")

  `undef MBIST_MACRO_CHECK

  faulty_memory bank_memory [4];
  fault_t       bank_faults [4][$];

  initial begin
    bank_memory[0] = dut.u_delay_main.u_bank_low.u_macro.memory;
    bank_memory[1] = dut.u_delay_main.u_bank_high.u_macro.memory;
    bank_memory[2] = dut.u_delay_div.u_bank_low.u_macro.memory;
    bank_memory[3] = dut.u_delay_div.u_bank_high.u_macro.memory;
  end

  function automatic int model_errors(int bank);
    case (bank)
      0:       return dut.u_delay_main.u_bank_low.u_macro.error_count;
      1:       return dut.u_delay_main.u_bank_high.u_macro.error_count;
      2:       return dut.u_delay_div.u_bank_low.u_macro.error_count;
      default: return dut.u_delay_div.u_bank_high.u_macro.error_count;
    endcase
  endfunction

  function automatic int model_enable_changes(int bank);
    case (bank)
      0:       return dut.u_delay_main.u_bank_low.u_macro.enable_changes;
      1:       return dut.u_delay_main.u_bank_high.u_macro.enable_changes;
      2:       return dut.u_delay_div.u_bank_low.u_macro.enable_changes;
      default: return dut.u_delay_div.u_bank_high.u_macro.enable_changes;
    endcase
  endfunction

  function automatic int reference_model_errors();
    return reference.u_delay_main.u_bank_low.u_macro.error_count +
           reference.u_delay_main.u_bank_high.u_macro.error_count +
           reference.u_delay_div.u_bank_low.u_macro.error_count +
           reference.u_delay_div.u_bank_high.u_macro.error_count;
  endfunction

  function automatic int checker_errors(int bank, int category);
    case (bank)
      0:       return u_check_0.errors[category];
      1:       return u_check_1.errors[category];
      2:       return u_check_2.errors[category];
      default: return u_check_3.errors[category];
    endcase
  endfunction

  function automatic int checker_operations(int bank);
    case (bank)
      0:       return u_check_0.operations_seen;
      1:       return u_check_1.operations_seen;
      2:       return u_check_2.operations_seen;
      default: return u_check_3.operations_seen;
    endcase
  endfunction

  // ==========================================================================
  // Samples and output compare
  // ==========================================================================

  // Samples come from a fixed xorshift generator rather than $urandom, so
  // every simulator presents the same ones.
  bit          traffic_on    = 1'b0;
  int          valid_percent = 100;
  logic [31:0] random_state  = 32'h2545_f491;
  string       traffic_check = "outputs equal to release 1.2";
  bit          compare_on    = 1'b0;
  int          symbols       = 0;

  // The next symbol must be 0 + 0j, as symbol 0 is with delays 0 and FRAC 0
  // (specification, sections 4.1 and 4.2).
  bit          zero_symbol_due  = 1'b0;
  string       zero_symbol_name = "";

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(negedge clk) begin
    logic [31:0] draw;
    draw = next_random();
    br_valid  <= traffic_on && draw % 100 < valid_percent;
    br_main_i <= next_random();
    br_main_q <= next_random();
    br_div_i  <= next_random();
    br_div_q  <= next_random();
  end

  always @(posedge clk) begin
    if (compare_on) begin
      if ({eq_valid, eq_i, eq_q} !== {reference_eq_valid, reference_eq_i, reference_eq_q})
        check(traffic_check, 1'b0,
              $sformatf("eq_valid %b eq_i %0d eq_q %0d, release 1.2 gives %b %0d %0d", eq_valid, $signed(eq_i),
                        $signed(eq_q), reference_eq_valid, $signed(reference_eq_i), $signed(reference_eq_q)));
      else if ($isunknown(eq_valid) || (eq_valid && $isunknown({eq_i, eq_q})))
        check(traffic_check, 1'b0, "unknown output");
      if (eq_valid === 1'b1)
        symbols++;
    end
    if (eq_valid === 1'b1 && zero_symbol_due) begin
      zero_symbol_due = 1'b0;
      check(zero_symbol_name, eq_i === 12'd0 && eq_q === 12'd0,
            $sformatf("symbol 0 is %0d %0d, expected 0 0", $signed(eq_i), $signed(eq_q)));
    end
  end

  // ==========================================================================
  // Waits
  // ==========================================================================

  // falling edge after rising edge n
  task automatic after_edge(int n);
    if (fallen_edge > n)
      check("bench timing", 1'b0, $sformatf("a step due after edge %0d starts after edge %0d", n, fallen_edge));
    while (fallen_edge < n)
      @(negedge clk);
  endtask

  // core edges from one AXI edge to the next
  function automatic int axi_period();
    return test_mode ? 1 : 2;
  endfunction

  // First AXI edge at which an access driven now can reach the slave. A
  // call at a rising edge, before its falling edge, takes the edge after.
  function automatic int next_axi_edge();
    if (test_mode)
      return edge_now + 1;
    return fallen_edge % 2 == 0 ? fallen_edge + 2 : fallen_edge + 3;
  endfunction

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // An access is driven after the AXI edge before the one it is to reach,
  // so it holds across any odd core edge between. A target of -1 takes the
  // first AXI edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int target, input bit starts_test, output logic [1:0] response,
                           output int reached);
    bit timed;
    timed = target >= 0;
    if (!timed)
      target = next_axi_edge();
    after_edge(target - axi_period());
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    do
      @(axi_edge);
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    reached = edge_now;
    if (starts_test)
      $display("edge %0d: START reaches the slave", reached);
    if (starts_test) begin
      test_start  = reached;
      access_last = reached + 2 + OPERATIONS;
      enable_last = reached + TEST_EDGES - 1;
      busy_last   = reached + TEST_EDGES;
    end
    after_edge(reached);
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = ~address;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = ~data;
    s_axi_wstrb   = ~strobe;
    do
      @(axi_edge);
    while (s_axi_bvalid !== 1'b1);
    response = s_axi_bresp;
    if (timed && reached != target)
      check("AXI access timing", 1'b0, $sformatf("write to 0x%03h reached the slave at edge %0d, not %0d",
                                                  address, reached, target));
  endtask

  task automatic axi_read(input logic [11:0] address, input int target, output logic [31:0] data,
                          output logic [1:0] response, output int reached);
    bit timed;
    timed = target >= 0;
    if (!timed)
      target = next_axi_edge();
    after_edge(target - axi_period());
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    do
      @(axi_edge);
    while (s_axi_arready !== 1'b1);
    reached = edge_now;
    after_edge(reached);
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = ~address;
    do
      @(axi_edge);
    while (s_axi_rvalid !== 1'b1);
    data     = s_axi_rdata;
    response = s_axi_rresp;
    if (timed && reached != target)
      check("AXI access timing", 1'b0, $sformatf("read of 0x%03h reached the slave at edge %0d, not %0d",
                                                  address, reached, target));
  endtask

  task automatic expect_write(string name, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                              logic [1:0] expected, int target = -1);
    logic [1:0] response;
    int         reached;
    axi_write(address, data, strobe, target, 1'b0, response, reached);
    check(name, response === expected,
          $sformatf("write of 0x%08h to 0x%03h at edge %0d answered %b, expected %b", data, address, reached,
                    response, expected));
  endtask

  task automatic expect_read(string name, logic [11:0] address, logic [31:0] expected, logic [1:0] response_expected,
                             int target = -1, logic [31:0] mask = '1);
    logic [31:0] data;
    logic [1:0]  response;
    int          reached;
    axi_read(address, target, data, response, reached);
    check(name, response === response_expected && (data & mask) === (expected & mask),
          $sformatf("read of 0x%03h at edge %0d gave 0x%08h %b, expected 0x%08h %b (mask 0x%08h)", address,
                    reached, data, response, expected, response_expected, mask));
  endtask

  // A read at the edge where BUSY falls and DONE rises returns one of the
  // two, never both or neither, since both change at that one edge. The
  // FAIL bits are already set.
  task automatic status_at_fall(int target, logic [31:0] fails = '0);
    logic [31:0] data;
    logic [1:0]  response;
    int          reached;
    axi_read(MBIST_STATUS, target, data, response, reached);
    check("BUSY falls and DONE rises at one edge",
          response === OKAY && (data === (BUSY | fails) || data === (DONE | fails)),
          $sformatf("STATUS at A + 5124 is 0x%08h %b", data, response));
  endtask

  // accepted START
  task automatic start_test(string name, int target, output int start);
    logic [1:0] response;
    axi_write(MBIST_CTRL, 32'h1, 4'hf, target, 1'b1, response, start);
    check(name, response === OKAY,
          $sformatf("START at edge %0d answered %b, expected OKAY", start, response));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  int core_fall    = NEVER;
  int core_release = NEVER;

  // rst_n sampled low at edge fall
  task automatic core_reset(int fall);
    after_edge(fall - 1);
    rst_n           = 1'b0;
    reference_rst_n = 1'b0;
    core_fall       = fall;
    core_release    = NEVER;
  endtask

  // rst_n sampled high at edge release, in the reference delay edges later
  task automatic release_core(int release_edge, int delay);
    after_edge(release_edge - 1);
    rst_n        = 1'b1;
    core_release = release_edge;
    if (delay == 0)
      reference_rst_n = 1'b1;
    else begin
      after_edge(release_edge - 1 + delay);
      reference_rst_n = 1'b1;
    end
  endtask

  // Release during a test. The window is cut after edge R, which may be
  // the edge of the START itself.
  task automatic abort_by_release(int release_edge);
    after_edge(release_edge - 1);
    rst_n        = 1'b1;
    core_release = release_edge;
    after_edge(release_edge);
    if (release_edge + 2 < access_last)
      access_last = release_edge + 2;
    enable_last = release_edge + 3;
    busy_last   = release_edge + 4;
    after_edge(release_edge + 2);
    reference_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic power_up();
    clock_run = 1'b1;
    after_edge(20);
    s_axi_aresetn = 1'b1;
    after_edge(24);
    rst_n           = 1'b1;
    reference_rst_n = 1'b1;
    after_edge(40);
    judging    = 1'b1;
    compare_on = 1'b1;
    expect_read("MBIST registers clear after power-up", MBIST_STATUS, 32'h0, OKAY);
  endtask

  // settings using both banks of each delay line
  task automatic program_settings(int delay_main, int delay_div);
    string name;
    name = "settings written with the core running";
    expect_write(name, DELAY_MAIN, delay_main, 4'hf, OKAY);
    expect_write(name, DELAY_DIV, delay_div, 4'hf, OKAY);
    expect_write(name, FRAC, 32'd77, 4'hf, OKAY);
    expect_write(name, MAIN_GAIN, 32'd900, 4'hf, OKAY);
    expect_write(name, LMS_SHIFT, 32'd4, 4'hf, OKAY);
    expect_write(name, QAM_ORDER, 32'd1, 4'hf, OKAY);
    expect_write(name, CTRL, 32'd1, 4'hf, OKAY);
    expect_write(name, COMMIT, 32'd0, 4'hf, OKAY);
  endtask

  // samples for a number of edges
  task automatic run_traffic(string name, int edges, int minimum_symbols, int percent = 100);
    int symbols_at_start;
    traffic_check = name;
    valid_percent = percent;
    traffic_on    = 1'b1;
    symbols_at_start = symbols;
    after_edge(fallen_edge + edges);
    check(name, symbols - symbols_at_start >= minimum_symbols,
          $sformatf("%0d symbols compared, at least %0d expected", symbols - symbols_at_start, minimum_symbols));
  endtask

  // faults into the macros, and the reference result of the first operations
  task automatic load_faults(int operations, output record_t expected [4]);
    faulty_memory memory;
    for (int bank = 0; bank < 4; bank++) begin
      bank_memory[bank].power_up();
      bank_memory[bank].add_all(bank_faults[bank]);
      memory = new();
      memory.add_all(bank_faults[bank]);
      expected[bank] = march_reference(memory, operations);
      for (int n = 0; n < bank_faults[bank].size(); n++)
        $display("bank %0d fault: %s", bank, fault_text(bank_faults[bank][n]));
      $display("bank %0d reference over %0d operations: FAIL_b 0x%08h, first failing operation %0d of %0d failing reads",
               bank, operations, fail_word(expected[bank]), expected[bank].operation, expected[bank].fails);
      check("reference reads known cells", !expected[bank].unknown,
            $sformatf("bank %0d: the reference read an unknown word", bank));
    end
  endtask

  function automatic logic [31:0] fail_bits(record_t expected [4]);
    logic [31:0] bits;
    bits = '0;
    for (int bank = 0; bank < 4; bank++)
      bits[4 + bank] = expected[bank].failed;
    return bits;
  endfunction

  // STATUS and every MBIST_FAIL_b
  task automatic read_results(string name, logic [31:0] status, record_t expected [4], int target = -1);
    logic [31:0] data;
    logic [1:0]  response;
    int          reached;
    axi_read(MBIST_STATUS, target, data, response, reached);
    check({name, ": STATUS"}, response === OKAY && data === status,
          $sformatf("STATUS at edge %0d is 0x%08h %b, expected 0x%08h OKAY", reached, data, response, status));
    for (int bank = 0; bank < 4; bank++) begin
      axi_read(MBIST_FAIL + 12'(4 * bank), -1, data, response, reached);
      check({name, ": FAIL_b"}, response === OKAY && data === fail_word(expected[bank]),
            $sformatf("MBIST_FAIL_%0d is 0x%08h %b, expected 0x%08h OKAY (first failing read: operation %0d, %0d failing reads)",
                      bank, data, response, fail_word(expected[bank]), expected[bank].operation, expected[bank].fails));
    end
  endtask

  // ==========================================================================
  // Fault scenarios
  // ==========================================================================

  localparam int SCENARIOS = 34;

  string scenario_names [SCENARIOS] = '{
    "stuck-at-0", "stuck-at-1", "up transition", "down transition",
    "address to no cell, reads 0", "address to no cell, reads 1",
    "address to a wrong cell", "two addresses to one cell",
    "one address to two cells, wired AND", "one address to two cells, wired OR",
    "word inversion coupling, rise, aggressor below", "word inversion coupling, rise, aggressor above",
    "word inversion coupling, fall, aggressor below", "word inversion coupling, fall, aggressor above",
    "word idempotent coupling, rise to 0, aggressor below", "word idempotent coupling, rise to 0, aggressor above",
    "word idempotent coupling, rise to 1, aggressor below", "word idempotent coupling, rise to 1, aggressor above",
    "word idempotent coupling, fall to 0, aggressor below", "word idempotent coupling, fall to 0, aggressor above",
    "word idempotent coupling, fall to 1, aggressor below", "word idempotent coupling, fall to 1, aggressor above",
    "bit inversion coupling, rise", "bit inversion coupling, fall",
    "bit idempotent coupling, rise to 0", "bit idempotent coupling, rise to 1",
    "bit idempotent coupling, fall to 0", "bit idempotent coupling, fall to 1",
    "read data bit stuck at 0", "read data bit stuck at 1",
    "whole word to no cell", "whole word to a wrong cell", "whole word to two cells, wired AND",
    "two stuck bits in one word"
  };

  // Scenario s in one bank for test t, added to faults. The addresses and
  // bits move with t and the bank, so each class meets many address and
  // data bits. A coupling within a word takes the neighbouring bit, which
  // the checkerboard drives to the opposite level.
  function automatic void add_scenario(int s, int test, int bank, bit high_bits, ref fault_t faults [$]);
    int   address;
    int   partner;
    int   low;
    int   high;
    int   bit_index;
    int   other_bit;
    int   distance [4] = '{1, 2, 17, 128};
    bit   rising;
    logic value;

    address   = (test * 53 + bank * 97 + s * 29 + 11) % WORDS;
    partner   = (address + distance[(test + bank) % 4]) % WORDS;
    low       = address < partner ? address : partner;
    high      = address < partner ? partner : address;
    bit_index = high_bits ? 24 + (test * 3 + bank * 5) % 8 : (test * 7 + bank * 13 + 3) % 24;
    other_bit = high_bits ? 24 + (bit_index - 21) % 8 : (bit_index + 11) % 24;
    rising    = 1'b0;
    value     = 1'b0;

    if (s <= 1)
      faults.push_back(make_fault(FAULT_STUCK, address, bit_index, logic'(s == 1)));
    else if (s <= 3)
      faults.push_back(make_fault(FAULT_TRANSITION, address, bit_index, 1'b0, s == 2));
    else if (s <= 5)
      faults.push_back(make_fault(FAULT_NO_CELL, address, bit_index, logic'(s == 5)));
    else if (s == 6)
      faults.push_back(make_fault(FAULT_OTHER_CELL, address, bit_index, 1'b0, 1'b0, address ^ 8'h40));
    else if (s == 7)
      faults.push_back(make_fault(FAULT_OTHER_CELL, address == 0 ? 1 : address, bit_index, 1'b0, 1'b0,
                                  address == 0 ? 0 : address - 1));
    else if (s <= 9)
      faults.push_back(make_fault(FAULT_TWO_CELLS, address, bit_index, logic'(s == 9), 1'b0, partner));
    else if (s <= 21) begin
      // between words, even s with the aggressor below
      rising = s <= 13 ? s <= 11 : s <= 17;
      value  = s <= 13 ? 1'b0 : logic'(((s - 14) / 2) % 2);
      if (s % 2 == 0)
        faults.push_back(make_fault(s <= 13 ? FAULT_INVERSION : FAULT_IDEMPOTENT, high, bit_index, value, rising,
                                    low, (bit_index + 5) % BITS));
      else
        faults.push_back(make_fault(s <= 13 ? FAULT_INVERSION : FAULT_IDEMPOTENT, low, bit_index, value, rising,
                                    high, (bit_index + 5) % BITS));
    end
    else if (s <= 23)
      faults.push_back(make_fault(FAULT_INVERSION, address, bit_index, 1'b0, s == 22, address, bit_index ^ 1));
    else if (s <= 27)
      faults.push_back(make_fault(FAULT_IDEMPOTENT, address, bit_index, logic'(s == 25 || s == 27), s <= 25,
                                  address, bit_index ^ 1));
    else if (s <= 29)
      faults.push_back(make_fault(FAULT_OUTPUT_STUCK, -1, bit_index, logic'(s == 29)));
    else if (s == 30)
      faults.push_back(make_fault(FAULT_NO_CELL, address, -1, logic'(test % 2)));
    else if (s == 31)
      faults.push_back(make_fault(FAULT_OTHER_CELL, address, -1, 1'b0, 1'b0, partner));
    else if (s == 32)
      faults.push_back(make_fault(FAULT_TWO_CELLS, address, -1, 1'b0, 1'b0, partner));
    else begin
      faults.push_back(make_fault(FAULT_STUCK, address, bit_index, logic'(test % 2)));
      faults.push_back(make_fault(FAULT_STUCK, address, other_bit, logic'(test % 2)));
    end
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // passed tests, register map and traffic after a test
  task automatic run_good_banks();
    record_t expected [4];
    int      first;
    int      second;
    int      fall;
    int      release_edge;

    power_up();
    program_settings(300, 200);
    run_traffic("outputs equal to release 1.2 before any test", 1500, 300);
    traffic_on = 1'b0;

    expect_write("START refused while the core runs", MBIST_CTRL, 32'h1, 4'hf, SLVERR);
    expect_read("START refused while the core runs", MBIST_STATUS, 32'h0, OKAY);
    expect_read("MBIST registers answer while the core runs", MBIST_FAIL, 32'h0, OKAY);

    // START at F + 2
    fall = next_axi_edge() + 6;
    core_reset(fall);
    for (int bank = 0; bank < 4; bank++)
      bank_faults[bank].delete();
    load_faults(OPERATIONS, expected);
    start_test("START accepted in core reset at F + 2", fall + 2, first);
    expect_read("BUSY while the test runs", MBIST_STATUS, BUSY, OKAY, first + 200);
    expect_write("START refused while the test runs", MBIST_CTRL, 32'h1, 4'hf, SLVERR, first + 400);
    expect_read("results readable in core reset", MBIST_FAIL + 12'h8, 32'h0, OKAY, first + 404);
    fork
      expect_write("START refused while the test runs", MBIST_CTRL, 32'h1, 4'hf, SLVERR, first + TEST_EDGES - 2);
      expect_read("BUSY until A + 5124", MBIST_STATUS, BUSY, OKAY, first + TEST_EDGES - 2);
    join

    // Second test at the first edge that a read returns DONE. The read and
    // the START reach the slave at the same edge.
    fork
      expect_read("DONE readable from A + 5126", MBIST_STATUS, DONE, OKAY, first + TEST_EDGES + 2);
      start_test("START accepted at A + 5126 after a test", first + TEST_EDGES + 2, second);
    join
    expect_read("BUSY while the test runs", MBIST_STATUS, BUSY, OKAY, second + 100);
    expect_write("START refused while the test runs", MBIST_CTRL, 32'h1, 4'hf, SLVERR, second + 1000);
    expect_read("BUSY until A + 5124", MBIST_STATUS, BUSY, OKAY, second + TEST_EDGES - 4);
    status_at_fall(second + TEST_EDGES);
    read_results("passed test", DONE, expected, second + TEST_EDGES + 4);

    // register map in core reset
    expect_read("register map", MBIST_CTRL, 32'h0, OKAY);
    expect_read("register map", 12'h408, 32'h0, OKAY);
    expect_read("register map", 12'h40C, 32'h0, OKAY);
    expect_write("register map", 12'h404, 32'h1, 4'hf, SLVERR);
    expect_write("register map", 12'h408, 32'h1, 4'hf, SLVERR);
    expect_write("register map", 12'h40C, 32'h1, 4'hf, SLVERR);
    expect_write("register map", 12'h410, 32'h1, 4'hf, SLVERR);
    expect_write("register map", 12'h41C, 32'h1, 4'hf, SLVERR);
    expect_write("register map", 12'h420, 32'h1, 4'hf, SLVERR);
    expect_read("register map", 12'h420, 32'h0, SLVERR);
    expect_read("register map", 12'h47C, 32'h0, SLVERR);
    expect_read("register map", 12'h4FC, 32'h0, SLVERR);
    expect_read("register map", 12'h028, 32'h0, SLVERR);
    expect_read("register map", 12'h0FC, 32'h0, SLVERR);
    expect_read("register map", 12'h124, 32'h0, SLVERR);
    expect_read("register map", 12'h1FC, 32'h0, SLVERR);
    expect_read("register map", 12'h210, 32'h0, SLVERR);
    expect_read("register map", 12'h2FC, 32'h0, SLVERR);
    expect_read("register map", 12'h300, 32'h0, SLVERR);
    expect_read("register map", 12'h800, 32'h0, SLVERR);
    expect_read("register map", 12'hFFC, 32'h0, SLVERR);
    expect_read("status of 1.2 refused in core reset", POWER_0, 32'h0, SLVERR);

    // writes that start nothing
    expect_write("START bit 0 clear does nothing", MBIST_CTRL, 32'hffff_fffe, 4'hf, OKAY);
    expect_write("START without byte 0 does nothing", MBIST_CTRL, 32'h1, 4'he, OKAY);
    after_edge(fallen_edge + 20);
    expect_read("START bit 0 clear does nothing", MBIST_STATUS, DONE, OKAY);

    // traffic after the test
    release_edge = next_axi_edge() + 5;
    release_core(release_edge, 0);
    run_traffic("outputs after a passed test equal those with no test", 3000, 600);
    expect_write("START refused while the core runs", MBIST_CTRL, 32'h1, 4'hf, SLVERR);
    read_results("results kept while the core runs", DONE, expected);

    // START at F
    fall = next_axi_edge() + 4;
    fork
      core_reset(fall);
      expect_write("START refused at F", MBIST_CTRL, 32'h1, 4'hf, SLVERR, fall);
    join
    after_edge(fall + 10);
    expect_read("START refused at F", MBIST_STATUS, DONE, OKAY);
    release_core(next_axi_edge() + 1, 0);
    run_traffic("outputs after a refused START equal those with no test", 1500, 300);
    traffic_on = 1'b0;
  endtask

  // one test in the current core reset
  task automatic run_fault_test(string name, output record_t expected [4]);
    int start;
    load_faults(OPERATIONS, expected);
    start_test("START accepted in core reset", -1, start);
    read_results(name, DONE | fail_bits(expected), expected, start + TEST_EDGES + 2);
  endtask

  // every fault class in every bank
  task automatic run_fault_classes(bit high_bits);
    record_t expected [4];
    bit      covered [BITS];
    int      scenario;
    int      multiple_bit_fails;

    power_up();
    core_reset(next_axi_edge() + 2);
    after_edge(fallen_edge + 6);
    for (int test = 0; test < SCENARIOS; test++) begin
      for (int bank = 0; bank < 4; bank++) begin
        scenario = (test + bank * 9) % SCENARIOS;
        bank_faults[bank].delete();
        add_scenario(scenario, test, bank, high_bits, bank_faults[bank]);
      end
      run_fault_test($sformatf("fault classes, bits %s", high_bits ? "24 to 31" : "0 to 23"), expected);
      for (int bank = 0; bank < 4; bank++) begin
        scenario = (test + bank * 9) % SCENARIOS;
        check("every fault class detected by the reference", expected[bank].failed,
              $sformatf("bank %0d, %s: %s", bank, scenario_names[scenario], fault_text(bank_faults[bank][0])));
        if (expected[bank].failed && expected[bank].multiple)
          multiple_bit_fails++;
        if (expected[bank].failed && !expected[bank].multiple)
          covered[expected[bank].low_bit] = 1'b1;
      end
    end
    for (int i = 0; i < BITS; i++)
      if (high_bits == (i >= 24))
        check("every data bit holds a first failure", covered[i], $sformatf("bit %0d never failed alone", i));
    check("first failures of more than one bit", multiple_bit_fails >= 8,
          $sformatf("%0d first failures of more than one bit", multiple_bit_fails));
  endtask

  // fault combinations
  task automatic run_fault_mixes();
    record_t expected [4];

    power_up();
    core_reset(next_axi_edge() + 2);
    after_edge(fallen_edge + 6);

    // faulty words next to each other, bank 2 clean
    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    bank_faults[0].push_back(make_fault(FAULT_STUCK, 100, 5, 1'b1));
    bank_faults[0].push_back(make_fault(FAULT_STUCK, 101, 27, 1'b0));
    bank_faults[1].push_back(make_fault(FAULT_TRANSITION, 17, 30, 1'b0, 1'b0));
    bank_faults[1].push_back(make_fault(FAULT_INVERSION, 18, 11, 1'b0, 1'b1, 19, 2));
    bank_faults[3].push_back(make_fault(FAULT_NO_CELL, 200, -1, 1'b1));
    bank_faults[3].push_back(make_fault(FAULT_STUCK, 201, 0, 1'b1));
    run_fault_test("neighbouring faulty words", expected);

    // First failures only in the last up(r0), read in consecutive cycles.
    // A fall of the aggressor in element 4 sets its victim above, which
    // element 4 has already passed. The later failing reads hold lower
    // bits and more bits than the first.
    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    bank_faults[0].push_back(make_fault(FAULT_IDEMPOTENT, 61, 9, 1'b1, 1'b0, 60, 3));
    bank_faults[0].push_back(make_fault(FAULT_IDEMPOTENT, 62, 1, 1'b1, 1'b0, 59, 4));
    bank_faults[0].push_back(make_fault(FAULT_IDEMPOTENT, 63, 0, 1'b1, 1'b0, 58, 7));
    bank_faults[1].push_back(make_fault(FAULT_IDEMPOTENT, 200, 28, 1'b1, 1'b0, 10, 30));
    bank_faults[1].push_back(make_fault(FAULT_IDEMPOTENT, 201, 24, 1'b1, 1'b0, 11, 20));
    bank_faults[1].push_back(make_fault(FAULT_IDEMPOTENT, 201, 31, 1'b1, 1'b0, 11, 20));
    bank_faults[3].push_back(make_fault(FAULT_IDEMPOTENT, 255, 31, 1'b1, 1'b0, 254, 31));
    run_fault_test("first failure in reads of every cycle", expected);
    for (int bank = 0; bank < 4; bank++)
      if (bank != 2)
        check("first failure in the last up(r0) only", expected[bank].failed && expected[bank].element == 5 &&
              expected[bank].background == 0 && expected[bank].fails >= 2,
              $sformatf("bank %0d: reference gives element %0d, %0d failing reads", bank, expected[bank].element,
                        expected[bank].fails));

    // several bits in one word, the first and last cells
    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    bank_faults[0].push_back(make_fault(FAULT_STUCK, 77, 3, 1'b0));
    bank_faults[0].push_back(make_fault(FAULT_STUCK, 77, 27, 1'b0));
    bank_faults[1].push_back(make_fault(FAULT_STUCK, 140, 25, 1'b1));
    bank_faults[1].push_back(make_fault(FAULT_STUCK, 140, 30, 1'b1));
    bank_faults[2].push_back(make_fault(FAULT_TWO_CELLS, 30, -1, 1'b1, 1'b0, 31));
    bank_faults[3].push_back(make_fault(FAULT_OTHER_CELL, 250, -1, 1'b0, 1'b0, 5));
    run_fault_test("several failing bits", expected);

    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    bank_faults[0].push_back(make_fault(FAULT_STUCK, 0, 0, 1'b1));
    bank_faults[1].push_back(make_fault(FAULT_STUCK, 255, 31, 1'b0));
    bank_faults[2].push_back(make_fault(FAULT_TRANSITION, 0, 31, 1'b0, 1'b1));
    bank_faults[3].push_back(make_fault(FAULT_TRANSITION, 255, 0, 1'b0, 1'b0));
    run_fault_test("first and last cells", expected);

    // one faulty bank at a time
    for (int faulty = 0; faulty < 4; faulty++) begin
      foreach (bank_faults[bank])
        bank_faults[bank].delete();
      bank_faults[faulty].push_back(make_fault(FAULT_IDEMPOTENT, 90 + faulty, 12 + faulty, 1'b0, 1'b1, 90 + faulty,
                                               13 + faulty));
      run_fault_test("one faulty bank, the others clean", expected);
      check("one faulty bank, the others clean: reference", expected[faulty].failed,
            $sformatf("bank %0d fault not detected by the reference", faulty));
    end
  endtask

  // START reaching the slave at R + 1
  task automatic run_start_at_release();
    record_t expected [4];
    record_t cleared [4];
    int      start;
    int      release_edge;
    logic [1:0] response;
    int      reached;

    power_up();
    program_settings(400, 100);
    run_traffic("outputs equal to release 1.2 before any test", 1200, 250);

    // failing test, whose results the START must clear
    core_reset(next_axi_edge() + 3);
    after_edge(core_fall + 1);
    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    bank_faults[0].push_back(make_fault(FAULT_STUCK, 5, 5, 1'b0));
    bank_faults[2].push_back(make_fault(FAULT_OUTPUT_STUCK, -1, 26, 1'b1));
    load_faults(OPERATIONS, expected);
    start_test("START accepted in core reset", -1, start);
    read_results("failing test before the START at R + 1", DONE | fail_bits(expected), expected,
                 start + TEST_EDGES + 2);

    // R odd, so that R + 1 is an AXI edge; samples in every cycle. The
    // faults leave the macros first, since the traffic uses every cell.
    for (int bank = 0; bank < 4; bank++)
      bank_memory[bank].power_up();
    release_edge = next_axi_edge() + 5;
    fork
      release_core(release_edge, 0);
      expect_write("START at R + 1 answers OKAY", MBIST_CTRL, 32'h1, 4'hf, OKAY, release_edge + 1);
      run_traffic("outputs after a START at R + 1 equal those with no test", 3000, 600);
    join
    foreach (cleared[bank])
      cleared[bank] = '{default: 0};
    read_results("START at R + 1 aborted", ABORTED, cleared);
    expect_write("START refused while the core runs", MBIST_CTRL, 32'h1, 4'hf, SLVERR);
    after_edge(fallen_edge + 10);
    expect_read("START refused while the core runs", MBIST_STATUS, ABORTED, OKAY);
    run_traffic("outputs after a START at R + 1 equal those with no test", 1000, 200);
  endtask

  // Core release during a test, with samples at every edge. R is offset
  // edges after A, so offset operations are made.
  task automatic abort_case(string name, int offset);
    record_t expected [4];
    int      start;
    int      reached;
    int      release_edge;
    int      first_read;
    int      fall;

    fall = next_axi_edge() + 2;
    core_reset(fall);
    load_faults(offset, expected);
    start        = fall + 2;
    release_edge = start + offset;

    // STATUS at R + 2 or R + 3, then 4 edges later
    first_read = release_edge % 2 == 0 ? release_edge + 2 : release_edge + 3;
    // The faults leave the macros once BUSY has fallen, before the first
    // sample is written, since the traffic uses every cell.
    fork
      start_test("START accepted in core reset", start, reached);
      abort_by_release(release_edge);
      begin
        after_edge(release_edge + 4);
        for (int bank = 0; bank < 4; bank++)
          bank_memory[bank].repair();
      end
      begin
        expect_read({name, ": BUSY until R + 4"}, MBIST_STATUS, BUSY, OKAY, first_read, 32'h7);
        read_results(name, ABORTED | fail_bits(expected), expected, first_read + 4);
      end
      run_traffic({name, ": outputs equal those of a release 3 edges later"}, offset + 2500, 500);
    join
  endtask

  task automatic run_release_abort();
    power_up();
    program_settings(300, 500);
    run_traffic("outputs equal to release 1.2 before any test", 1200, 250);

    // R + 2 a read, failing in bank 2; bank 0 failed before, bank 1 only after
    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    bank_faults[0].push_back(make_fault(FAULT_STUCK, 3, 17, 1'b1));
    bank_faults[1].push_back(make_fault(FAULT_STUCK, 41, 20, 1'b1));
    bank_faults[2].push_back(make_fault(FAULT_STUCK, 40, 6, 1'b1));
    abort_case("release with a failing read at R + 2", 256 + 2 * 40 + 1);

    // R + 2 a write
    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    bank_faults[0].push_back(make_fault(FAULT_TRANSITION, 10, 28, 1'b0, 1'b1));
    bank_faults[3].push_back(make_fault(FAULT_OUTPUT_STUCK, -1, 12, 1'b1));
    abort_case("release with a write at R + 2", 600);

    // R = A: the test starts and ends before any access
    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    bank_faults[1].push_back(make_fault(FAULT_STUCK, 0, 0, 1'b1));
    abort_case("release at A", 0);

    // R + 2 = A + 5122
    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    bank_faults[1].push_back(make_fault(FAULT_IDEMPOTENT, 255, 31, 1'b1, 1'b0, 254, 31));
    bank_faults[2].push_back(make_fault(FAULT_STUCK, 128, 24, 1'b0));
    abort_case("release with the last access at R + 2", OPERATIONS);

    // new settings
    expect_write("settings written with the core running", DELAY_MAIN, 32'd20, 4'hf, OKAY);
    expect_write("settings written with the core running", COMMIT, 32'd1, 4'hf, OKAY);
    run_traffic("outputs equal to release 1.2 between tests", 800, 150);
    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    abort_case("release in the checkerboard pass", 3001);
    traffic_on = 1'b0;
  endtask

  // AXI reset during a test
  task automatic axi_abort(string name, int offset, record_t expected [4]);
    record_t cleared [4];
    int      start;
    int      fall;
    int      seen;

    load_faults(OPERATIONS, expected);
    start_test("START accepted in core reset", -1, start);
    expect_read({name, ": result before the AXI reset"}, MBIST_FAIL, fail_word(expected[0]), OKAY, start + 400);

    // Sampled low at edge fall by the MBIST synchronizer, so the exit runs
    // from fall + 2 as from R + 2 in a release. The test-mode bypass shows
    // the pin to the unit at fall itself.
    fall = start + offset;
    seen = test_mode ? 0 : 2;
    after_edge(fall - 1);
    s_axi_aresetn = 1'b0;
    access_last   = fall + seen;
    enable_last   = fall + seen + 1;
    busy_last     = fall + seen + 2;
    after_edge(fall + 40);
    s_axi_aresetn = 1'b1;
    after_edge(fall + 50);

    foreach (cleared[bank])
      cleared[bank] = '{default: 0};
    read_results({name, ": every MBIST register clear"}, 32'h0, cleared);
    expect_read({name, ": every MBIST register clear"}, MBIST_CTRL, 32'h0, OKAY);
    expect_read({name, ": every MBIST register clear"}, 12'h408, 32'h0, OKAY);
    expect_read({name, ": every MBIST register clear"}, 12'h40C, 32'h0, OKAY);
  endtask

  task automatic run_axi_reset_abort();
    record_t expected [4];
    int      start;

    power_up();
    program_settings(250, 450);
    run_traffic("outputs equal to release 1.2 before any test", 1200, 250);
    traffic_on = 1'b0;
    core_reset(next_axi_edge() + 2);
    after_edge(core_fall + 1);

    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    bank_faults[0].push_back(make_fault(FAULT_STUCK, 2, 7, 1'b1));
    bank_faults[3].push_back(make_fault(FAULT_STUCK, 200, 9, 1'b0));
    axi_abort("AXI reset sampled at an odd edge", 1001, expected);
    axi_abort("AXI reset sampled at an even edge", 2600, expected);

    // test after the AXI resets
    run_fault_test("test after an AXI reset", expected);
    for (int bank = 0; bank < 4; bank++)
      bank_memory[bank].repair();

    release_core(next_axi_edge() + 3, 0);
    run_traffic("outputs after an AXI reset abort equal those with no test", 3000, 600);
    traffic_on = 1'b0;
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // In test mode both reset synchronizers are bypassed (specification,
  // section 12), so the unit sees a core release at R itself and runs the
  // exit of section 13.4 two edges earlier: last access at R, BIST_EN falls
  // after R + 1, BUSY falls and ABORTED is set at R + 2. The hold acts
  // ahead of the bypass, so the core leaves reset at R as with no test, as
  // release 1.2 does. A sample taken at R or R + 1 would reach the macros
  // while BIST_EN is high or at the edge after its fall, and the
  // specification does not say when samples may follow such a release, so
  // br_valid is held low from R - 1 to R + 2.
  task automatic test_mode_abort(string name, int offset, int status_offset);
    record_t expected [4];
    int      start;
    int      reached;
    int      release_edge;

    core_reset(next_axi_edge() + 1);
    start        = core_fall + 2;
    release_edge = start + offset;
    load_faults(offset - 2, expected);
    traffic_check = {name, ": outputs equal to release 1.2"};
    traffic_on    = 1'b1;

    fork
      start_test("START accepted in core reset", start, reached);
      begin
        after_edge(release_edge - 3);
        traffic_on = 1'b0;
        after_edge(release_edge - 1);
        rst_n           = 1'b1;
        reference_rst_n = 1'b1;
        core_release    = release_edge;
        if (release_edge < access_last)
          access_last = release_edge;
        enable_last = release_edge + 1;
        busy_last   = release_edge + 2;
        after_edge(release_edge + 2);
        for (int bank = 0; bank < 4; bank++)
          bank_memory[bank].repair();
        traffic_on = 1'b1;
      end
      begin
        if (status_offset == 2) begin
          expect_read({name, ": BUSY until R + 2"}, MBIST_STATUS, BUSY, OKAY, release_edge + 2, 32'h7);
          read_results(name, ABORTED | fail_bits(expected), expected);
        end
        else
          read_results(name, ABORTED | fail_bits(expected), expected, release_edge + status_offset);
      end
    join
    run_traffic({name, ": outputs equal to release 1.2 after the release"}, 2500, 500);
  endtask

  task automatic run_test_mode();
    record_t expected [4];
    record_t cleared [4];
    int      first;
    int      second;
    int      fall;
    int      release_edge;

    power_up();
    program_settings(350, 150);
    run_traffic("outputs equal to release 1.2 in test mode before any test", 1200, 250);
    expect_write("START refused while the core runs", MBIST_CTRL, 32'h1, 4'hf, SLVERR);

    // START at F, where the core already is in reset
    traffic_on = 1'b0;
    after_edge(fallen_edge + 4);
    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    load_faults(OPERATIONS, expected);
    fall = next_axi_edge() + 4;
    fork
      core_reset(fall);
      start_test("START accepted at F in test mode", fall, first);
    join
    expect_read("BUSY while the test runs", MBIST_STATUS, BUSY, OKAY, first + 200);
    expect_write("START refused while the test runs", MBIST_CTRL, 32'h1, 4'hf, SLVERR, first + 400);
    expect_read("BUSY until A + 5124", MBIST_STATUS, BUSY, OKAY, first + TEST_EDGES - 3);
    expect_read("DONE readable from A + 5125 in test mode", MBIST_STATUS, DONE, OKAY, first + TEST_EDGES + 1);
    read_results("passed test in test mode", DONE, expected);

    // failing test, with BUSY read as it falls
    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    bank_faults[0].push_back(make_fault(FAULT_STUCK, 12, 16, 1'b1));
    bank_faults[1].push_back(make_fault(FAULT_TRANSITION, 200, 3, 1'b0, 1'b1));
    bank_faults[2].push_back(make_fault(FAULT_OUTPUT_STUCK, -1, 21, 1'b0));
    bank_faults[3].push_back(make_fault(FAULT_STUCK, 77, 28, 1'b1));
    load_faults(OPERATIONS, expected);
    start_test("START accepted in core reset", -1, second);
    status_at_fall(second + TEST_EDGES, fail_bits(expected));
    read_results("failing test in test mode", DONE | fail_bits(expected), expected);
    for (int bank = 0; bank < 4; bank++)
      bank_memory[bank].repair();

    // START at R - 1 taken and aborted at R, START at R refused
    foreach (cleared[bank])
      cleared[bank] = '{default: 0};
    release_edge = next_axi_edge() + 3;
    fork
      release_core(release_edge, 0);
      expect_write("START at R - 1 in test mode answers OKAY", MBIST_CTRL, 32'h1, 4'hf, OKAY, release_edge - 1);
    join
    read_results("START at R - 1 in test mode aborted", ABORTED, cleared);
    run_traffic("outputs equal to release 1.2 after a START at R - 1", 1500, 300);
    core_reset(next_axi_edge() + 2);
    release_edge = next_axi_edge() + 6;
    fork
      release_core(release_edge, 0);
      expect_write("START at R refused in test mode", MBIST_CTRL, 32'h1, 4'hf, SLVERR, release_edge);
    join
    expect_read("START at R refused in test mode", MBIST_STATUS, ABORTED, OKAY);
    run_traffic("outputs equal to release 1.2 after a START at R", 1500, 300);

    // releases during a test: R a failing read in bank 2, R in the
    // checkerboard pass, R = A + 2 before any access
    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    bank_faults[0].push_back(make_fault(FAULT_STUCK, 3, 17, 1'b1));
    bank_faults[1].push_back(make_fault(FAULT_STUCK, 41, 20, 1'b1));
    bank_faults[2].push_back(make_fault(FAULT_STUCK, 40, 6, 1'b1));
    test_mode_abort("release in test mode with a failing read at R", 3 + 256 + 2 * 40, 2);
    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    bank_faults[3].push_back(make_fault(FAULT_OUTPUT_STUCK, -1, 30, 1'b1));
    test_mode_abort("release in test mode in the checkerboard pass", 3001, 3);
    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    bank_faults[1].push_back(make_fault(FAULT_STUCK, 0, 0, 1'b1));
    test_mode_abort("release in test mode at A + 2", 2, 3);

    // AXI reset during a test, then a full test
    traffic_on = 1'b0;
    core_reset(next_axi_edge() + 2);
    after_edge(core_fall + 1);
    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    bank_faults[0].push_back(make_fault(FAULT_STUCK, 2, 7, 1'b1));
    bank_faults[2].push_back(make_fault(FAULT_STUCK, 90, 25, 1'b0));
    axi_abort("AXI reset in test mode", 1001, expected);
    run_fault_test("test after an AXI reset in test mode", expected);
    for (int bank = 0; bank < 4; bank++)
      bank_memory[bank].repair();
    release_core(next_axi_edge() + 3, 0);
    run_traffic("outputs equal to release 1.2 after the test-mode runs", 2000, 400);
    traffic_on = 1'b0;
  endtask

  // Release during a test in test mode with the settings at their reset
  // values, and br_valid held low for gap edges after R + 2, which section
  // 13.6 allows. With delays 0 both delay lines take their output from the
  // bypass registers, which load at every edge of the SRAM clock, so a
  // register that advanced at an exit edge without a sample would carry
  // the port registers' content into symbol 0. The traffic is compared with
  // release 1.2 released at R from sample 0, and symbol 0 with 0 + 0j.
  task automatic test_mode_gap(string name, int offset, int gap);
    record_t expected [4];
    int      start;
    int      release_edge;

    traffic_on = 1'b0;
    foreach (bank_faults[bank])
      bank_faults[bank].delete();
    core_reset(next_axi_edge() + 1);
    start        = core_fall + 2;
    release_edge = start + offset;
    load_faults(offset - 2, expected);

    fork
      begin
        start_test("START accepted in core reset", start, start);
        expect_read({name, ": BUSY after START"}, MBIST_STATUS, BUSY, OKAY, start + 4);
      end
      begin
        after_edge(release_edge - 1);
        rst_n           = 1'b1;
        reference_rst_n = 1'b1;
        core_release    = release_edge;
        if (release_edge < access_last)
          access_last = release_edge;
        enable_last = release_edge + 1;
        busy_last   = release_edge + 2;
      end
    join
    fork
      read_results({name, ": aborted"}, ABORTED, expected, release_edge + 3);
      begin
        after_edge(release_edge + 2 + gap);
        zero_symbol_name = {name, ": symbol 0 is 0 + 0j"};
        zero_symbol_due  = 1'b1;
        run_traffic({name, ": outputs equal to release 1.2 from sample 0"}, 1500, 300);
        traffic_on = 1'b0;
        check({name, ": symbol 0 seen"}, !zero_symbol_due, "no symbol after the release");
      end
    join
  endtask

  task automatic run_test_mode_gap();
    power_up();
    test_mode_gap("release in test mode, samples 20 edges after R + 2", 600, 20);
    test_mode_gap("release in test mode, samples 1000 edges after R + 2", 3001, 1000);
    test_mode_gap("release in test mode at A + 10, samples 1 edge after R + 2", 10, 1);
  endtask

  // ==========================================================================
  // Run and verdict
  // ==========================================================================

  bit watchdog_fired = 1'b0;

  always @(posedge clk)
    if (edge_now >= WATCHDOG_EDGES && !watchdog_fired) begin
      watchdog_fired = 1'b1;
      check("run ends within the watchdog", 1'b0, $sformatf("no end within %0d edges", WATCHDOG_EDGES));
      finish_run();
    end

  string test_name;

  function automatic void finish_run();
    int  total;
    bit  tests_ran;

    tests_ran = test_name != "";
    for (int bank = 0; bank < 4; bank++) begin
      for (int category = 0; category < u_check_0.CATEGORIES; category++)
        check($sformatf("%s, bank %0d", u_check_0.category_names[category], bank),
              checker_errors(bank, category) == 0, $sformatf("%0d pin errors", checker_errors(bank, category)));
      check($sformatf("kit BIST_EN rule and port conflicts, bank %0d", bank), model_errors(bank) == 0,
            $sformatf("%0d errors in the macro model", model_errors(bank)));
      check($sformatf("kit BIST_EN rule and port conflicts, bank %0d", bank), model_enable_changes(bank) > 0,
            "no change of BIST_EN seen");
    end
    check("port conflicts in release 1.2", reference_model_errors() == 0, "errors in the macro model");

    $display("edges %0d, symbols compared %0d, operations seen per bank %0d %0d %0d %0d, BIST_EN changes %0d",
             edge_now, symbols, checker_operations(0), checker_operations(1), checker_operations(2),
             checker_operations(3), model_enable_changes(0));
    total = 0;
    foreach (check_names[i]) begin
      if (check_errors[check_names[i]] == 0)
        $display("PASS %s (%0d checks)", check_names[i], check_passes[check_names[i]]);
      else
        $display("FAIL %s (%0d of %0d checks)", check_names[i], check_errors[check_names[i]],
                 check_errors[check_names[i]] + check_passes[check_names[i]]);
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  initial begin : run
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("test %s, period %0.3f ns", test_name, period_ns);
    test_mode = test_name == "test_mode" || test_name == "test_mode_gap";
    clock_run = 1'b1;

    case (test_name)
      "good_banks":       run_good_banks();
      "faults_low":       run_fault_classes(1'b0);
      "faults_high":      run_fault_classes(1'b1);
      "fault_mixes":      run_fault_mixes();
      "start_at_release": run_start_at_release();
      "release_abort":    run_release_abort();
      "axi_reset_abort":  run_axi_reset_abort();
      "test_mode":        run_test_mode();
      "test_mode_gap":    run_test_mode_gap();
      default: begin
        check("known test", 1'b0, $sformatf("no test named '%s'", test_name));
        test_name = "";
      end
    endcase
    after_edge(fallen_edge + 20);
    finish_run();
  end

endmodule
