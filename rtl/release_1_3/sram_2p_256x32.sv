// ==========================================================================
// sram_2p_256x32.sv
// Two-port 256x32 SRAM with its BIST port in use
// ==========================================================================

module sram_2p_256x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_data
);

  // The functional memory enables alone select an access, with static write
  // and read enables, so that power is charged at the access rate. The BIST
  // enables follow their memory enable instead: with every BIST pin low an
  // idle edge costs nothing, and the BIST clocks toggle at every edge. The
  // kit requires both DLY pins tied high. The BIST clocks are the functional
  // clock net, and one BIST address serves both ports, since a test never
  // accesses both in one cycle.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_write),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({32{1'b1}}),

    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_read),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // The kit allows no access on a port, functional or BIST, at the clock
  // edge before and the edge after a change of BIST_EN. Values are taken at
  // this clock, so a stopped clock counts no edge. A change from an unknown
  // value, before the BIST unit has been reset, is not judged.
  bist_enable_change : assert property (
    @(posedge clk)
      !$isunknown({bist_enable, $past(bist_enable)}) && bist_enable != $past(bist_enable)
      |-> !(write_enable || bist_write) && !(read_enable || bist_read) &&
          !$past(write_enable || bist_write) && !$past(read_enable || bist_read)
  ) else $error("sram_2p_256x32: access at the edge before or after a change of BIST_EN");

endmodule
