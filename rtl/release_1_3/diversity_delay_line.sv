// ==========================================================================
// diversity_delay_line.sv
// Diversity bulk delay with two reads a sample, with BIST access
// ==========================================================================

module diversity_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        scan_en,

  input  logic [23:0] sample_in,
  input  logic        live_in,
  input  logic [8:0]  delay,

  output logic [23:0] sample_out,
  output logic [23:0] older_out,
  output logic        hold_out,
  output logic        refill_out,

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
  logic [8:0]  previous_delay;
  logic [8:0]  read_pointer;
  logic [8:0]  older_pointer;
  logic        bypass;
  logic        zero;
  logic        older_zero;
  logic        hold;
  logic        refill;
  logic        read_newest;
  logic        read_older;
  logic [31:0] read_low;
  logic [31:0] read_high;

  logic [23:0] bypass_sample_1;
  logic        select_bypass_1;
  logic        select_zero_1;
  logic        select_older_zero_1;
  logic        select_bank_1;
  logic        hold_1;
  logic        refill_1;

  logic [23:0] read_low_2;
  logic [23:0] read_high_2;
  logic [23:0] bypass_sample_2;
  logic        select_bypass_2;
  logic        select_zero_2;
  logic        select_older_zero_2;
  logic        select_bank_2;
  logic        hold_2;
  logic        refill_2;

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

  // Ring position and fill state. The step that gates the clock is the live
  // flag, so live_in is high at every edge here. It stays in as an operand to
  // keep the next state equal to that of delay_line for every input.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      filled        <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {8'd0, live_in};
      filled        <= filled || (live_in && &write_pointer);
    end
  end

  // change of delay since the last sample
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_delay <= '0;
    end else if (step) begin
      previous_delay <= delay;
    end
  end

  assign hold   = {1'b0, delay} == {1'b0, previous_delay} + 10'd1;
  assign refill = delay != previous_delay && !hold;

  // read requests
  assign read_pointer  = write_pointer - delay;
  assign older_pointer = read_pointer - 9'd1;
  assign bypass        = delay == 9'd0;
  assign zero          = !filled && delay > write_pointer;

  // At delay 511 the older word is the one being written in this step. It
  // lies 512 back, so it reads as zero and the port is left idle.
  assign older_zero    = &delay || (!filled && delay >= write_pointer);

  // The history holds x[n-Dd-1] on a steady delay and after a rise of one,
  // so the older word is read only on a fall or a jump, which refill marks.
  assign read_newest   = !bypass && !zero;
  assign read_older    = refill && !older_zero;

  // Banks on address bit 0. The two reads are one sample apart, so they
  // always fall in different banks.
  sram_2p_256x32 u_bank_low (
    .clk           (step_clk),
    .write_enable  (live_in && !write_pointer[0]),
    .write_address (write_pointer[8:1]),
    .write_data    ({8'd0, sample_in}),
    .read_enable   (read_pointer[0] ? read_older : read_newest),
    .read_address  (read_pointer[0] ? older_pointer[8:1] : read_pointer[8:1]),
    .read_data     (read_low),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_256x32 u_bank_high (
    .clk           (step_clk),
    .write_enable  (live_in && write_pointer[0]),
    .write_address (write_pointer[8:1]),
    .write_data    ({8'd0, sample_in}),
    .read_enable   (read_pointer[0] ? read_newest : read_older),
    .read_address  (read_pointer[0] ? read_pointer[8:1] : older_pointer[8:1]),
    .read_data     (read_high),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  assign bank_low_data  = read_low;
  assign bank_high_data = read_high;

  // Zero selects reset high, so the read data registers, which have no
  // reset, never reach the outputs before the first sample.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_bypass_1     <= 1'b0;
      select_zero_1       <= 1'b1;
      select_older_zero_1 <= 1'b1;
      select_bank_1       <= 1'b0;
      hold_1              <= 1'b0;
      refill_1            <= 1'b0;
      select_bypass_2     <= 1'b0;
      select_zero_2       <= 1'b1;
      select_older_zero_2 <= 1'b1;
      select_bank_2       <= 1'b0;
      hold_2              <= 1'b0;
      refill_2            <= 1'b0;
      sample_out          <= '0;
      older_out           <= '0;
      hold_out            <= 1'b0;
      refill_out          <= 1'b0;
    end else if (step) begin
      select_bypass_1     <= bypass;
      select_zero_1       <= zero;
      select_older_zero_1 <= older_zero;
      select_bank_1       <= read_pointer[0];
      hold_1              <= hold;
      refill_1            <= refill;

      select_bypass_2     <= select_bypass_1;
      select_zero_2       <= select_zero_1;
      select_older_zero_2 <= select_older_zero_1;
      select_bank_2       <= select_bank_1;
      hold_2              <= hold_1;
      refill_2            <= refill_1;

      if (select_zero_2) begin
        sample_out <= '0;
      end else if (select_bypass_2) begin
        sample_out <= bypass_sample_2;
      end else if (select_bank_2) begin
        sample_out <= read_high_2;
      end else begin
        sample_out <= read_low_2;
      end

      if (select_older_zero_2) begin
        older_out <= '0;
      end else if (select_bank_2) begin
        older_out <= read_low_2;
      end else begin
        older_out <= read_high_2;
      end

      hold_out   <= hold_2;
      refill_out <= refill_2;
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
