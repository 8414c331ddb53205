// ==========================================================================
// power_up_tb.sv
// Power-up of release 1.3 from a drawn register state
// ==========================================================================

`timescale 1ns / 1ps

// The design runs in two states from a start state that the simulator draws
// (a register powers up at 0 or 1), with the SRAM wrapper's assertion on the
// kit's BIST_EN rule. Release 1.2 runs beside it in four states as the
// reference of the traffic. The power-up follows section 8 of the interface
// specification: both clocks running, both resets low together for a number
// of AXI cycles, then released in either order, no START, then samples at
// every edge.
//
// Plusargs:
//   +axi_cycles=K        both resets low for K AXI cycles (4 to 200)
//   +order=NAME          core_first, axi_first or together
//   +force_enable=1      BIST_EN at 1 and BUSY at 0 at power-up
//   +stopped=0|1         the unit's stop register with +force_enable
//   +period_ns=T         core clock period; the AXI clock has twice it
module power_up_tb;

  localparam int   MAX_ERRORS     = 20;
  localparam int   AXI_TIMEOUT    = 32;
  localparam int   TRAFFIC_EDGES  = 1500;
  localparam int   MINIMUM_SYMBOLS = 600;

  localparam logic [11:0] MBIST_STATUS = 12'h404;
  localparam logic [1:0]  OKAY         = 2'b00;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns  = 7.5;
  logic clk        = 1'b0;
  logic s_axi_aclk = 1'b0;
  bit   clock_run  = 1'b0;

  always begin : core_clock
    wait (clock_run);
    #(period_ns / 2.0) clk = ~clk;
  end

  always begin : axi_clock
    wait (clock_run);
    #(period_ns) s_axi_aclk = ~s_axi_aclk;
  end

  // ==========================================================================
  // Design and reference
  // ==========================================================================

  logic        rst_n         = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic        br_valid      = 1'b0;
  logic [11:0] br_main_i     = '0;
  logic [11:0] br_main_q     = '0;
  logic [11:0] br_div_i      = '0;
  logic [11:0] br_div_q      = '0;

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

  `define POWER_UP_PORTS(EQ_VALID, EQ_I, EQ_Q, AWREADY, WREADY, BVALID, BRESP, ARREADY, RVALID, RDATA, RRESP, SCAN_OUT) \
    .clk           (clk),                                                                                                \
    .rst_n         (rst_n),                                                                                              \
    .br_valid      (br_valid),                                                                                           \
    .br_main_i     (br_main_i),                                                                                          \
    .br_main_q     (br_main_q),                                                                                          \
    .br_div_i      (br_div_i),                                                                                           \
    .br_div_q      (br_div_q),                                                                                           \
    .eq_valid      (EQ_VALID),                                                                                           \
    .eq_i          (EQ_I),                                                                                               \
    .eq_q          (EQ_Q),                                                                                               \
    .s_axi_aclk    (s_axi_aclk),                                                                                         \
    .s_axi_aresetn (s_axi_aresetn),                                                                                      \
    .s_axi_awvalid (s_axi_awvalid),                                                                                      \
    .s_axi_awready (AWREADY),                                                                                            \
    .s_axi_awaddr  (s_axi_awaddr),                                                                                       \
    .s_axi_wvalid  (s_axi_wvalid),                                                                                       \
    .s_axi_wready  (WREADY),                                                                                             \
    .s_axi_wdata   (s_axi_wdata),                                                                                        \
    .s_axi_wstrb   (s_axi_wstrb),                                                                                        \
    .s_axi_bvalid  (BVALID),                                                                                             \
    .s_axi_bready  (s_axi_bready),                                                                                       \
    .s_axi_bresp   (BRESP),                                                                                              \
    .s_axi_arvalid (s_axi_arvalid),                                                                                      \
    .s_axi_arready (ARREADY),                                                                                            \
    .s_axi_araddr  (s_axi_araddr),                                                                                       \
    .s_axi_rvalid  (RVALID),                                                                                             \
    .s_axi_rready  (s_axi_rready),                                                                                       \
    .s_axi_rdata   (RDATA),                                                                                              \
    .s_axi_rresp   (RRESP),                                                                                              \
    .test_mode     (1'b0),                                                                                               \
    .scan_en       (1'b0),                                                                                               \
    .scan_in       (8'h00),                                                                                              \
    .scan_out      (SCAN_OUT)

  combiner_equalizer dut (
    `POWER_UP_PORTS(eq_valid, eq_i, eq_q, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                    s_axi_rvalid, s_axi_rdata, s_axi_rresp, scan_out)
  );

  // Release 1.2, which has no self-test, with its responses unused
  reference_combiner_equalizer reference (
    `POWER_UP_PORTS(reference_eq_valid, reference_eq_i, reference_eq_q, , , , , , , , , reference_scan_out)
  );

  `undef POWER_UP_PORTS

  // ==========================================================================
  // Errors
  // ==========================================================================

  int error_count = 0;

  function automatic void report(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Power-up state
  // ==========================================================================

  int    axi_cycles   = 4;
  string order        = "together";
  int    force_enable = 0;
  int    stopped      = 0;

  // The forced values hold until the unit's first clock edge replaces them.
  initial begin : power_up_state
    void'($value$plusargs("force_enable=%d", force_enable));
    void'($value$plusargs("stopped=%d", stopped));
    if (force_enable != 0) begin
      force dut.u_mbist.bist_enable = 1'b1;
      force dut.u_mbist.busy        = 1'b0;
      force dut.u_mbist.stopped     = logic'(stopped != 0);
      #0.001;
      release dut.u_mbist.bist_enable;
      release dut.u_mbist.busy;
      release dut.u_mbist.stopped;
    end
  end

  // A register with an asynchronous reset is written as an edge-triggered
  // process, so a reset net that is drawn low at time 0 would never reach a
  // register on a closed clock gate, while in silicon the level clears it.
  // Each synchronizer's second stage, whose output is that net, is therefore
  // driven high for 1 ps and then back to its drawn value.
  initial begin : reset_levels
    logic core_stage;
    logic axi_stage;
    core_stage = dut.u_core_reset.second_stage;
    axi_stage  = dut.u_axi_reset.second_stage;
    force dut.u_core_reset.second_stage = 1'b1;
    force dut.u_axi_reset.second_stage  = 1'b1;
    #0.001;
    force dut.u_core_reset.second_stage = core_stage;
    force dut.u_axi_reset.second_stage  = axi_stage;
    #0.001;
    release dut.u_core_reset.second_stage;
    release dut.u_axi_reset.second_stage;
  end

  // Registers hold drawn values until the core reset reaches them, after the
  // second edge of clk at the latest, so the design's assertions start at
  // the third. The SRAM wrappers' assertion starts at the second edge, the
  // first at which a change of BIST_EN can be seen, and it judges a change
  // after the first edge with that edge's pins.
  initial begin : assertion_control
    $assertoff(0, dut);
    @(posedge clk);
    #0.001;
    $asserton(0, dut.u_delay_main.u_bank_low);
    $asserton(0, dut.u_delay_main.u_bank_high);
    $asserton(0, dut.u_delay_div.u_bank_low);
    $asserton(0, dut.u_delay_div.u_bank_high);
    @(posedge clk);
    #0.001;
    $asserton(0, dut);
  end

  // ==========================================================================
  // Kit rule at the macro pins
  // ==========================================================================

  // Independent of the wrappers' assertion, whose past values exist only
  // from a macro's first edge: a change of BIST_EN after power-up is judged
  // at the next macro edge however late it comes.
  int rule_errors  [4][2];
  int rule_changes [4][2];

  `define POWER_UP_RULE(BANK, MACRO)                                                         \
  bist_enable_rule #(.NAME ($sformatf("bank %0d port A", BANK))) u_rule_``BANK``_a (         \
    .clk (MACRO.A_CLK), .bist_en (MACRO.A_BIST_EN), .access (MACRO.A_MEN | MACRO.A_BIST_MEN), \
    .errors (rule_errors[BANK][0]), .changes (rule_changes[BANK][0]));                      \
  bist_enable_rule #(.NAME ($sformatf("bank %0d port B", BANK))) u_rule_``BANK``_b (         \
    .clk (MACRO.B_CLK), .bist_en (MACRO.B_BIST_EN), .access (MACRO.B_MEN | MACRO.B_BIST_MEN), \
    .errors (rule_errors[BANK][1]), .changes (rule_changes[BANK][1]));

  `POWER_UP_RULE(0, dut.u_delay_main.u_bank_low.u_macro)
  `POWER_UP_RULE(1, dut.u_delay_main.u_bank_high.u_macro)
  `POWER_UP_RULE(2, dut.u_delay_div.u_bank_low.u_macro)
  `POWER_UP_RULE(3, dut.u_delay_div.u_bank_high.u_macro)

  `undef POWER_UP_RULE

  // ==========================================================================
  // Samples and compare
  // ==========================================================================

  logic [31:0] generator = 32'h2468_ACE1;
  bit          samples_on = 1'b0;
  int          symbols    = 0;

  function automatic logic [31:0] next_random();
    generator = generator * 32'd1664525 + 32'd1013904223;
    return generator;
  endfunction

  always @(negedge clk) begin : sample_driver
    logic [31:0] value;
    br_valid <= samples_on;
    value = next_random();
    {br_main_i, br_main_q} <= value[23:0];
    value = next_random();
    {br_div_i, br_div_q}   <= value[23:0];
  end

  always @(posedge clk) begin : compare
    if (samples_on) begin
      if ({eq_valid, eq_i, eq_q} !== {reference_eq_valid, reference_eq_i, reference_eq_q})
        report($sformatf("eq_valid %b eq_i %0d eq_q %0d, release 1.2 gives %b %0d %0d", eq_valid, $signed(eq_i),
                         $signed(eq_q), reference_eq_valid, $signed(reference_eq_i), $signed(reference_eq_q)));
      if (eq_valid === 1'b1)
        symbols++;
    end
  end

  // ==========================================================================
  // AXI read
  // ==========================================================================

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waits = 0;
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    do begin
      @(posedge s_axi_aclk);
      waits++;
    end while (s_axi_arready !== 1'b1 && waits < AXI_TIMEOUT);
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waits < AXI_TIMEOUT) begin
      @(posedge s_axi_aclk);
      waits++;
    end
    data     = s_axi_rdata;
    response = s_axi_rresp;
    if (waits >= AXI_TIMEOUT)
      report($sformatf("read of 0x%03h got no response", address));
    @(negedge s_axi_aclk);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic axi_wait(int cycles);
    repeat (cycles) @(posedge s_axi_aclk);
  endtask

  initial begin : run
    logic [31:0] data;
    logic [1:0]  response;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("axi_cycles=%d", axi_cycles));
    void'($value$plusargs("order=%s", order));
    $display("power-up: resets low for %0d AXI cycles, released %s, BIST_EN forced %0d, stop register %0d",
             axi_cycles, order, force_enable, stopped);
    if (axi_cycles < 4 || axi_cycles > 200)
      report($sformatf("%0d AXI cycles outside 4 to 200", axi_cycles));
    clock_run = 1'b1;

    axi_wait(axi_cycles);
    case (order)
      "core_first": begin
        rst_n = 1'b1;
        axi_wait(3);
        s_axi_aresetn = 1'b1;
      end
      "axi_first": begin
        s_axi_aresetn = 1'b1;
        axi_wait(3);
        rst_n = 1'b1;
      end
      "together": begin
        rst_n         = 1'b1;
        s_axi_aresetn = 1'b1;
      end
      default: report($sformatf("no release order named '%s'", order));
    endcase
    axi_wait(4);

    axi_read(MBIST_STATUS, data, response);
    if (response !== OKAY || data !== 32'h0)
      report($sformatf("MBIST_STATUS after power-up is 0x%08h %b, expected 0 OKAY", data, response));

    samples_on = 1'b1;
    repeat (TRAFFIC_EDGES) @(posedge clk);
    samples_on = 1'b0;
    if (symbols < MINIMUM_SYMBOLS)
      report($sformatf("%0d symbols compared, at least %0d expected", symbols, MINIMUM_SYMBOLS));

    for (int bank = 0; bank < 4; bank++)
      for (int port = 0; port < 2; port++)
        if (rule_errors[bank][port] != 0)
          report($sformatf("bank %0d port %s: %0d accesses next to a change of BIST_EN", bank, port ? "B" : "A",
                           rule_errors[bank][port]));
    if (force_enable != 0 && rule_changes[0][0] == 0)
      report("BIST_EN of bank 0 never changed after the forced power-up state");

    $display("symbols compared %0d, BIST_EN changes at bank 0 port A %0d", symbols, rule_changes[0][0]);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule

// No access at the macro edge before or after a change of BIST_EN. The level
// taken just after time 0 is the power-up level; every later edge of the pin
// is a change.
module bist_enable_rule #(
  parameter string NAME = ""
) (
  input  logic clk,
  input  logic bist_en,
  input  logic access,
  output int   errors,
  output int   changes
);

  logic level;
  bit   started      = 1'b0;
  bit   ticked       = 1'b0;
  bit   last_access  = 1'b0;
  bit   after_change = 1'b0;

  initial begin
    errors  = 0;
    changes = 0;
    #0.002;
    level   = bist_en;
    started = 1'b1;
  end

  always @(bist_en) begin
    if (started && bist_en !== level) begin
      changes++;
      if (ticked && last_access) begin
        errors++;
        $display("ERROR %0.3f ns: %s: access at the edge before BIST_EN changed to %b", $realtime, NAME, bist_en);
      end
      after_change = 1'b1;
      level        = bist_en;
    end
  end

  always @(posedge clk) begin
    if (started) begin
      if (after_change && access !== 1'b0) begin
        errors++;
        $display("ERROR %0.3f ns: %s: access at the edge after a change of BIST_EN", $realtime, NAME);
      end
      after_change = 1'b0;
      last_access  = access !== 1'b0;
      ticked       = 1'b1;
    end
  end

endmodule
