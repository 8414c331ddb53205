// ==========================================================================
// mbist_checks.sv
// Macro pin checker of the MBIST bench
// ==========================================================================

`timescale 1ns / 1ps

module mbist_macro_check #(
  parameter string NAME = "bank"
) (
  input  logic        clk,
  input  int          edge_now,
  input  bit          judging,

  input  int          test_start,
  input  int          access_last,
  input  int          enable_last,
  input  int          busy_last,

  input  int          clock_edges,
  input  int          bist_clock_edges,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [31:0] a_bm,
  input  logic        a_dly,
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic [31:0] a_bist_bm,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic        b_dly,
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  input  logic [31:0] b_bist_bm
);

  import mbist_bench_pkg::*;

  localparam int MAX_MESSAGES = 10;
  localparam int CATEGORIES   = 6;

  // error categories
  localparam int PIN_ENABLE     = 0;
  localparam int PIN_OPERATION  = 1;
  localparam int PIN_IDLE       = 2;
  localparam int PIN_FUNCTIONAL = 3;
  localparam int PIN_STATIC     = 4;
  localparam int PIN_CLOCK      = 5;

  string category_names [CATEGORIES] = '{
    "BIST_EN from A + 2 to the last enabled edge",
    "March C- operation at each edge",
    "no BIST access outside the operations",
    "no functional access during a test",
    "static pins of both ports",
    "macro clocked from A + 1 to the fall of BUSY only"
  };

  int error_count     = 0;
  int errors [CATEGORIES];
  int operations_seen = 0;
  int enabled_edges   = 0;
  int clocked_edges   = 0;

  function automatic void report(int category, string message);
    error_count++;
    errors[category]++;
    if (error_count <= MAX_MESSAGES)
      $display("ERROR edge %0d: %s pins: %s", edge_now, NAME, message);
  endfunction

  // ==========================================================================
  // Pins at each edge
  // ==========================================================================

  bit clock_expected;
  int sampled_edge;
  int clock_edges_before;

  always @(posedge clk) begin
    operation_t operation;
    bit         enable_expected;
    bit         access_expected;
    int         k;

    sampled_edge       = edge_now;
    clock_edges_before = clock_edges;
    if (judging) begin
      k               = edge_now - test_start - 3;
      enable_expected = test_start != NEVER && edge_now >= test_start + 2 && edge_now <= enable_last;
      access_expected = test_start != NEVER && k >= 0 && k < OPERATIONS && edge_now <= access_last;
      clock_expected  = test_start != NEVER && edge_now >= test_start + 1 && edge_now <= busy_last;

      // enables
      if (a_bist_en !== enable_expected || b_bist_en !== enable_expected)
        report(PIN_ENABLE, $sformatf("A_BIST_EN %b, B_BIST_EN %b, expected %b", a_bist_en, b_bist_en, enable_expected));
      if (a_bist_en === 1'b1)
        enabled_edges++;

      // operation of March C-
      if (access_expected) begin
        operation = march_operation(k);
        operations_seen++;
        if (operation.write) begin
          if (a_bist_men !== 1'b1 || b_bist_men !== 1'b0 || a_bist_addr !== 8'(operation.address) ||
              a_bist_din !== operation.data)
            report(PIN_OPERATION, $sformatf("operation %0d (element %0d, background %0d): expected write of %h at %0d, got A_BIST_MEN %b B_BIST_MEN %b address %0d data %h",
                             k, operation.element, operation.background, operation.data, operation.address,
                             a_bist_men, b_bist_men, a_bist_addr, a_bist_din));
        end
        else begin
          if (b_bist_men !== 1'b1 || a_bist_men !== 1'b0 || b_bist_addr !== 8'(operation.address))
            report(PIN_OPERATION, $sformatf("operation %0d (element %0d, background %0d): expected read at %0d, got A_BIST_MEN %b B_BIST_MEN %b address %0d",
                             k, operation.element, operation.background, operation.address, a_bist_men,
                             b_bist_men, b_bist_addr));
        end
      end
      else if (a_bist_men !== 1'b0 || b_bist_men !== 1'b0)
        report(PIN_IDLE, $sformatf("BIST access outside the operations: A_BIST_MEN %b B_BIST_MEN %b", a_bist_men,
                         b_bist_men));

      // no functional access while a test holds the macros
      if (test_start != NEVER && edge_now > test_start && edge_now <= busy_last &&
          (a_men !== 1'b0 || b_men !== 1'b0))
        report(PIN_FUNCTIONAL, $sformatf("functional access during a test: A_MEN %b B_MEN %b", a_men, b_men));

      // static pins
      if ({a_wen, a_ren, a_bm, a_dly} !== {1'b1, 1'b0, 32'hffff_ffff, 1'b1})
        report(PIN_STATIC, $sformatf("port A functional pins WEN %b REN %b BM %h DLY %b", a_wen, a_ren, a_bm, a_dly));
      if ({b_wen, b_ren, b_dly} !== {1'b0, 1'b1, 1'b1})
        report(PIN_STATIC, $sformatf("port B functional pins WEN %b REN %b DLY %b", b_wen, b_ren, b_dly));
      if ({a_bist_wen, a_bist_ren, a_bist_bm} !== {a_bist_men, 1'b0, 32'hffff_ffff})
        report(PIN_STATIC, $sformatf("port A BIST pins WEN %b REN %b BM %h", a_bist_wen, a_bist_ren, a_bist_bm));
      if ({b_bist_wen, b_bist_ren, b_bist_din, b_bist_bm} !== {1'b0, b_bist_men, 32'h0, 32'hffff_ffff})
        report(PIN_STATIC, $sformatf("port B BIST pins WEN %b REN %b DIN %h BM %h", b_bist_wen, b_bist_ren, b_bist_din,
                         b_bist_bm));
    end
  end

  // ==========================================================================
  // Macro clock
  // ==========================================================================

  // The gated macro clock of a rising edge has risen by the falling edge.
  always @(negedge clk) begin
    bit clocked;
    clocked = clock_edges != clock_edges_before;
    if (clocked)
      clocked_edges++;
    if (judging && test_start != NEVER && sampled_edge > test_start && sampled_edge <= busy_last + 1) begin
      if (clock_expected && !clocked)
        report(PIN_CLOCK, $sformatf("no macro clock edge at A + %0d, where BUSY is high", sampled_edge - test_start));
      if (!clock_expected && clocked)
        report(PIN_CLOCK, $sformatf("macro clock edge at A + %0d, outside the test", sampled_edge - test_start));
    end
    if (clock_edges - bist_clock_edges != 0 && judging)
      report(PIN_STATIC, $sformatf("A_CLK saw %0d rising edges, A_BIST_CLK %0d", clock_edges, bist_clock_edges));
  end

endmodule
