// ==========================================================================
// delay_line.sv
// Bulk delay of one branch in two SRAM banks, with BIST access
// ==========================================================================

module delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        scan_en,

  input  logic [23:0] sample_in,
  input  logic        live_in,
  input  logic [8:0]  delay,

  output logic [23:0] sample_out,
  output logic        live_out,

  input  logic        bist_active,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_data,
  output logic [31:0] bank_low_data,
  output logic [31:0] bank_high_data
);

  localparam int LATENCY = 3;

  logic        step_clk;
  logic [8:0]  write_pointer;
  logic        filled;
  logic [8:0]  read_pointer;
  logic        bypass;
  logic        zero;
  logic [31:0] read_low;
  logic [31:0] read_high;

  logic [23:0] bypass_sample_1;
  logic        select_bypass_1;
  logic        select_zero_1;
  logic        select_bank_1;
  logic        live_1;

  logic [23:0] read_low_2;
  logic [23:0] read_high_2;
  logic [23:0] bypass_sample_2;
  logic        select_bypass_2;
  logic        select_zero_2;
  logic        select_bank_2;
  logic        live_2;

  // The macros are on the gated clock as well, so they see no edge in a gap
  // and their outputs hold until the read data registers take them. A
  // memory self-test opens the gate for its whole run and its exit. In test
  // mode the core can leave reset during the exit, so every register with a
  // reset advances only on a step. The registers without a reset may move,
  // and the zero selects keep them from the outputs until the first sample.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (step | bist_active),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // ring position and fill state
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      filled        <= 1'b0;
    end else if (live_in) begin
      write_pointer <= write_pointer + 9'd1;
      if (&write_pointer) begin
        filled <= 1'b1;
      end
    end
  end

  // read request
  assign read_pointer = write_pointer - delay;
  assign bypass       = delay == 9'd0;
  assign zero         = !filled && delay > write_pointer;

  // banks, address bit 8
  sram_2p_256x32 u_bank_low (
    .clk           (step_clk),
    .write_enable  (live_in && !write_pointer[8]),
    .write_address (write_pointer[7:0]),
    .write_data    ({8'd0, sample_in}),
    .read_enable   (!bypass && !zero && !read_pointer[8]),
    .read_address  (read_pointer[7:0]),
    .read_data     (read_low),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_256x32 u_bank_high (
    .clk           (step_clk),
    .write_enable  (live_in && write_pointer[8]),
    .write_address (write_pointer[7:0]),
    .write_data    ({8'd0, sample_in}),
    .read_enable   (!bypass && !zero && read_pointer[8]),
    .read_address  (read_pointer[7:0]),
    .read_data     (read_high),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  assign bank_low_data  = read_low;
  assign bank_high_data = read_high;

  // Zero select resets high, so the read data registers, which have no
  // reset, never reach the output before the first sample.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_bypass_1 <= 1'b0;
      select_zero_1   <= 1'b1;
      select_bank_1   <= 1'b0;
      live_1          <= 1'b0;
      select_bypass_2 <= 1'b0;
      select_zero_2   <= 1'b1;
      select_bank_2   <= 1'b0;
      live_2          <= 1'b0;
      sample_out      <= '0;
      live_out        <= 1'b0;
    end else if (step) begin
      select_bypass_1 <= bypass;
      select_zero_1   <= zero;
      select_bank_1   <= read_pointer[8];
      live_1          <= live_in;

      select_bypass_2 <= select_bypass_1;
      select_zero_2   <= select_zero_1;
      select_bank_2   <= select_bank_1;
      live_2          <= live_1;

      if (select_zero_2) begin
        sample_out <= '0;
      end else if (select_bypass_2) begin
        sample_out <= bypass_sample_2;
      end else if (select_bank_2) begin
        sample_out <= read_high_2;
      end else begin
        sample_out <= read_low_2;
      end
      live_out <= live_2;
    end
  end

  // read data and bypass sample
  always_ff @(posedge step_clk) begin
    bypass_sample_1 <= sample_in;
    bypass_sample_2 <= bypass_sample_1;
    read_low_2      <= read_low[23:0];
    read_high_2     <= read_high[23:0];
  end

endmodule
