// ==========================================================================
// sram_fault_model.sv
// Bench model of the two-port SRAM macro with faults
// ==========================================================================

`timescale 1ns / 1ps

// Compiled in place of the kit's model, so it carries the macro's name.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  import mbist_bench_pkg::*;

  localparam int MAX_MESSAGES = 10;

  faulty_memory memory = new();

  int           error_count    = 0;
  int           enable_changes = 0;
  int           clock_edges    = 0;
  int           bist_clock_edges = 0;
  int           accesses       = 0;

  function automatic void report(string message);
    error_count++;
    if (error_count <= MAX_MESSAGES)
      $display("ERROR %0t %m: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // BIST multiplexer, as in the kit's model
  // ==========================================================================

  wire [7:0]  a_address = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data    = (A_BIST_EN == 1'b1) ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_mask    = (A_BIST_EN == 1'b1) ? A_BIST_BM   : A_BM;
  wire        a_enable  = (A_BIST_EN == 1'b1) ? A_BIST_MEN  : A_MEN;
  wire        a_write   = (A_BIST_EN == 1'b1) ? A_BIST_WEN  : A_WEN;
  wire        a_read    = (A_BIST_EN == 1'b1) ? A_BIST_REN  : A_REN;
  wire        a_clock   = (A_BIST_EN == 1'b1) ? A_BIST_CLK  : A_CLK;

  wire [7:0]  b_address = (B_BIST_EN == 1'b1) ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data    = (B_BIST_EN == 1'b1) ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_mask    = (B_BIST_EN == 1'b1) ? B_BIST_BM   : B_BM;
  wire        b_enable  = (B_BIST_EN == 1'b1) ? B_BIST_MEN  : B_MEN;
  wire        b_write   = (B_BIST_EN == 1'b1) ? B_BIST_WEN  : B_WEN;
  wire        b_read    = (B_BIST_EN == 1'b1) ? B_BIST_REN  : B_REN;
  wire        b_clock   = (B_BIST_EN == 1'b1) ? B_BIST_CLK  : B_CLK;

  logic [31:0] a_read_data;
  logic [31:0] b_read_data;

  assign A_DOUT = a_read_data;
  assign B_DOUT = b_read_data;

  // ==========================================================================
  // Ports
  // ==========================================================================

  // A write is held and made after the edge, so a read at the same edge
  // takes the old word, as from the kit's nonblocking array.
  logic [7:0]  a_held_address;
  logic [31:0] a_held_data;
  logic [31:0] a_held_mask;
  bit          a_write_toggle = 0;
  logic [7:0]  b_held_address;
  logic [31:0] b_held_data;
  logic [31:0] b_held_mask;
  bit          b_write_toggle = 0;

  realtime     a_access_time = -1.0;
  logic [7:0]  a_access_address;
  realtime     b_access_time = -1.0;
  logic [7:0]  b_access_address;

  function automatic logic [31:0] merged(logic [31:0] word, logic [31:0] data, logic [31:0] mask);
    return (word & ~mask) | (data & mask);
  endfunction

  always @(posedge a_clock) begin
    if (a_enable == 1'b1 && (a_write == 1'b1 || a_read == 1'b1)) begin
      accesses++;
      a_access_time    = $realtime;
      a_access_address = a_address;
      if (b_access_time == $realtime && b_access_address === a_address)
        report($sformatf("ports A and B access address %0d at one edge", a_address));
    end
    if (a_enable == 1'b1 && a_write == 1'b1) begin
      a_held_address = a_address;
      a_held_data    = a_data;
      a_held_mask    = a_mask;
      a_write_toggle <= !a_write_toggle;
      if (a_read == 1'b1)
        a_read_data <= merged(memory.read(a_address), a_data, a_mask);
    end
    else if (a_enable == 1'b1 && a_read == 1'b1)
      a_read_data <= memory.read(a_address);
  end

  always @(posedge b_clock) begin
    if (b_enable == 1'b1 && (b_write == 1'b1 || b_read == 1'b1)) begin
      accesses++;
      b_access_time    = $realtime;
      b_access_address = b_address;
      if (a_access_time == $realtime && a_access_address === b_address)
        report($sformatf("ports A and B access address %0d at one edge", b_address));
    end
    if (b_enable == 1'b1 && b_write == 1'b1) begin
      b_held_address = b_address;
      b_held_data    = b_data;
      b_held_mask    = b_mask;
      b_write_toggle <= !b_write_toggle;
      if (b_read == 1'b1)
        b_read_data <= merged(memory.read_data(b_address), b_data, b_mask);
    end
    else if (b_enable == 1'b1 && b_read == 1'b1)
      b_read_data <= memory.read_data(b_address);
  end

  always @(a_write_toggle)
    memory.write(a_held_address, a_held_data, a_held_mask);

  always @(b_write_toggle)
    memory.write(b_held_address, b_held_data, b_held_mask);

  // ==========================================================================
  // Kit rule on BIST_EN
  // ==========================================================================

  // A change from or to an unknown level, before the BIST unit is reset,
  // is not judged.
  always @(posedge A_CLK)
    clock_edges++;

  always @(posedge A_BIST_CLK)
    bist_clock_edges++;

  bit a_last_access   = 0;
  bit a_after_change  = 0;
  bit b_last_access   = 0;
  bit b_after_change  = 0;

  always @(posedge a_clock) begin
    if (a_after_change && (A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0))
      report("port A access at the edge after a change of A_BIST_EN");
    a_after_change = 0;
    a_last_access  = A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0;
  end

  always @(posedge b_clock) begin
    if (b_after_change && (B_MEN !== 1'b0 || B_BIST_MEN !== 1'b0))
      report("port B access at the edge after a change of B_BIST_EN");
    b_after_change = 0;
    b_last_access  = B_MEN !== 1'b0 || B_BIST_MEN !== 1'b0;
  end

  logic a_enable_level = 1'bx;
  logic b_enable_level = 1'bx;

  always @(A_BIST_EN) begin
    if (A_BIST_EN !== a_enable_level) begin
      if (!$isunknown({A_BIST_EN, a_enable_level})) begin
        enable_changes++;
        if (a_last_access)
          report($sformatf("port A access at the edge before A_BIST_EN changed to %b", A_BIST_EN));
        a_after_change = 1;
      end
      a_enable_level = A_BIST_EN;
    end
  end

  always @(B_BIST_EN) begin
    if (B_BIST_EN !== b_enable_level) begin
      if (!$isunknown({B_BIST_EN, b_enable_level})) begin
        enable_changes++;
        if (b_last_access)
          report($sformatf("port B access at the edge before B_BIST_EN changed to %b", B_BIST_EN));
        b_after_change = 1;
      end
      b_enable_level = B_BIST_EN;
    end
  end

endmodule
