// ==========================================================================
// mem_bist.sv
// March C- self-test of the four SRAMs
// ==========================================================================

module mem_bist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            axi_reset_n,
  input  logic            test_mode,
  input  logic            scan_en,

  // start and core reset
  input  logic            core_in_reset,
  input  logic            start_request,
  output logic            hold,

  // registers
  output logic            busy,
  output logic [7:0]      status,
  output logic [4*32-1:0] fail_words,

  // SRAM test pins
  output logic            bist_enable,
  output logic            bist_write,
  output logic            bist_read,
  output logic [7:0]      bist_address,
  output logic [31:0]     bist_data,
  input  logic [4*32-1:0] read_data
);

  localparam int          BANKS          = 4;
  localparam logic [12:0] LAST_OPERATION = 13'd5119;

  // ------------------------------------------------------------------------
  // Operation decode
  // ------------------------------------------------------------------------

  // element of an operation, from its segment of 256 operations
  function automatic logic [2:0] element_of(input logic [4:0] segment);
    case (segment)
      5'd0, 5'd10:              element_of = 3'd0;
      5'd1, 5'd2, 5'd11, 5'd12: element_of = 3'd1;
      5'd3, 5'd4, 5'd13, 5'd14: element_of = 3'd2;
      5'd5, 5'd6, 5'd15, 5'd16: element_of = 3'd3;
      5'd7, 5'd8, 5'd17, 5'd18: element_of = 3'd4;
      default:                  element_of = 3'd5;
    endcase
  endfunction

  function automatic logic background_of(input logic [4:0] segment);
    background_of = segment >= 5'd10;
  endfunction

  // Elements 1 to 4 spend two operations on each address and begin at an
  // odd multiple of 256, so the address is the halved count with bit 8
  // inverted, and its complement in the descending elements 3 and 4.
  function automatic logic [7:0] address_of(input logic [8:0] operation, input logic [2:0] element);
    case (element)
      3'd1, 3'd2: address_of = {~operation[8], operation[7:1]};
      3'd3, 3'd4: address_of = {operation[8], ~operation[7:1]};
      default:    address_of = operation[7:0];
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------

  logic axi_in_reset;
  logic core_released;
  logic gated_clk;
  logic clock_enable;
  logic start_seen;

  // synchronizers on the free clock
  reset_sync u_axi_reset (
    .clk         (clk),
    .async_rst_n (axi_reset_n),
    .test_mode   (test_mode),
    .rst_n       (),
    .in_reset    (axi_in_reset)
  );

  reset_sync u_core_release (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_released),
    .in_reset    ()
  );

  // The START edge register is on the gated clock, so the gate stays open
  // until it has followed the request back to low. A refused START then
  // leaves it ready for the next one.
  assign clock_enable = busy | start_request | start_seen | axi_in_reset;

  // unit clock gate
  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  logic [12:0] count;
  logic [12:0] next_operation;
  logic        stopped;
  logic        release_stop;
  logic        reset_stop;
  logic        done;
  logic        aborted;

  logic        take;
  logic        launch;
  logic        stop;
  logic        exit_done;
  logic        finish;
  logic        reset_exit;
  logic        clear;
  logic        active;
  logic        enable_fall;

  // The count numbers the operation of the coming macro edge, and the pins
  // show the one after it. A start sets it two short of zero, and it runs
  // on through the exit so that the last compares still find their
  // operation.
  assign next_operation = count + 1'b1;

  // start, exit and clear
  assign take       = start_request & ~start_seen & ~busy & ~axi_in_reset;
  assign launch     = take & core_in_reset;
  assign stop       = axi_in_reset | core_released | (next_operation == LAST_OPERATION);
  assign exit_done  = stopped & ~bist_enable;
  assign finish     = busy & exit_done;
  assign reset_exit = reset_stop | axi_in_reset;
  assign clear      = take | (axi_in_reset & ~busy) | (finish & reset_exit);
  assign active     = busy & ~stopped & ~(&next_operation);

  // Next states are written as logic rather than as branches, so that the
  // AXI reset also brings the simulator out of an unknown start state.
  // BIST_EN high with BUSY low, a state that only power-up gives, exits as a
  // test does: the SRAM clocks run and the core is held until BIST_EN has
  // fallen between two idle edges. BIST_EN falls only at an edge with the
  // core in reset, which the hold keeps for the edge after, or in test
  // mode, where section 13.6 keeps samples away from those edges.
  assign hold        = launch | ((busy | bist_enable) & ~exit_done);
  assign enable_fall = stopped & (core_in_reset | test_mode);

  always_ff @(posedge gated_clk) begin
    start_seen   <= start_request;
    busy         <= hold;
    bist_enable  <= launch | (bist_enable & ~enable_fall);
    stopped      <= ~launch & (stopped | stop);
    release_stop <= ~launch & (release_stop | (busy & ~stopped & core_released));
    reset_stop   <= ~launch & (reset_stop | (busy & axi_in_reset));
    count        <= busy ? next_operation : 13'h1FFE;
    done         <= ~clear & (done | (finish & ~release_stop));
    aborted      <= (take & ~core_in_reset) | (~clear & (aborted | (finish & release_stop)));
  end

  // ------------------------------------------------------------------------
  // Pins
  // ------------------------------------------------------------------------

  logic [2:0] element;
  logic       background;
  logic       paired;
  logic       inverted;
  logic       data_even;
  logic       data_odd;

  // next operation
  assign element      = element_of(next_operation[12:8]);
  assign background   = background_of(next_operation[12:8]);
  assign bist_address = address_of(next_operation[8:0], element);

  // Elements 1 to 4 read at even counts and write at odd ones. D1 is
  // written in elements 1 and 3 and read in elements 2 and 4.
  assign paired   = (element != 3'd0) & (element != 3'd5);
  assign inverted = paired & (element[0] == next_operation[0]);

  assign bist_write = active & ((element == 3'd0) | (paired & next_operation[0]));
  assign bist_read  = active & ((element == 3'd5) | (paired & ~next_operation[0]));

  // checkerboard or solid data
  assign data_even = (background & ~bist_address[0]) ^ inverted;
  assign data_odd  = (background & bist_address[0]) ^ inverted;
  assign bist_data = {16{data_odd, data_even}};

  // ------------------------------------------------------------------------
  // Compare
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic       fail;
    logic       multiple;
    logic [3:0] lowest;
  } half_result_t;

  function automatic logic at_least_two(input logic [3:0] flags);
    at_least_two = ((flags[0] | flags[1]) & (flags[2] | flags[3])) | (flags[0] & flags[1]) | (flags[2] & flags[3]);
  endfunction

  // first of four flags, given the lower three
  function automatic logic [1:0] first_of_four(input logic [2:0] flags);
    first_of_four = flags[0] ? 2'd0 : flags[1] ? 2'd1 : flags[2] ? 2'd2 : 2'd3;
  endfunction

  // A half is a square of four nibbles. More than one bit has failed when
  // two rows or two columns hold a fail.
  function automatic half_result_t half_compare(input logic [15:0] difference);
    logic [3:0]      rows;
    logic [3:0]      columns;
    logic [3:0][1:0] row_lowest;
    logic [1:0]      first_row;
    for (int line = 0; line < 4; line++) begin
      rows[line]       = |difference[4*line +: 4];
      columns[line]    = difference[line] | difference[4 + line] | difference[8 + line] | difference[12 + line];
      row_lowest[line] = first_of_four(difference[4*line +: 3]);
    end
    first_row             = first_of_four(rows[2:0]);
    half_compare.fail     = |rows;
    half_compare.multiple = at_least_two(rows) | at_least_two(columns);
    half_compare.lowest   = {first_row, row_lowest[first_row]};
  endfunction

  logic [1:0]  read_stage;
  logic [2:0]  read_element;
  logic        read_background;
  logic [7:0]  read_address;
  logic        read_inverted;
  logic [31:0] expected;

  // reads on their way to the record
  always_ff @(posedge gated_clk) begin
    read_stage <= {read_stage[0], bist_read};
  end

  // operation of the read on the macro outputs
  assign read_element    = element_of(count[12:8]);
  assign read_background = background_of(count[12:8]);
  assign read_address    = address_of(count[8:0], read_element);
  assign read_inverted   = (read_element == 3'd2) | (read_element == 3'd4);
  assign expected        = {16{(read_background & read_address[0]) ^ read_inverted,
                               (read_background & ~read_address[0]) ^ read_inverted}};

  logic [BANKS-1:0] fail_any;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic                bank_clk;
    logic                fail_now;
    logic                track;
    half_result_t [1:0]  half;
    logic [2:0]          fail_element;
    logic                fail_background;
    logic [7:0]          fail_address;
    logic                multiple;
    logic [4:0]          lowest;

    // Until the first fail the record follows every read, with each half of
    // the word reduced to its fail, more-than-one and lowest bit in the cycle
    // of the late read data. Its gate stops it at the edge that sees a fail,
    // and the word is decoded and masked at the output.
    assign fail_now = read_stage[1] & (half[0].fail | half[1].fail);
    assign track    = ~fail_any[bank] & ~fail_now;

    // record clock gate
    clock_gate u_record_gate (
      .clk         (gated_clk),
      .enable      (track),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      half[0]         <= half_compare(read_data[32*bank +: 16] ^ expected[15:0]);
      half[1]         <= half_compare(read_data[32*bank + 16 +: 16] ^ expected[31:16]);
      fail_element    <= read_element;
      fail_background <= read_background;
      fail_address    <= read_address;
    end

    // FAIL bit
    always_ff @(posedge gated_clk) begin
      fail_any[bank] <= ~clear & (fail_any[bank] | fail_now);
    end

    // FAIL word
    assign multiple = half[0].multiple | half[1].multiple | (half[0].fail & half[1].fail);
    assign lowest   = half[0].fail ? {1'b0, half[0].lowest} : {1'b1, half[1].lowest};

    assign fail_words[32*bank +: 32] = fail_any[bank] ? {1'b1, multiple, 9'd0, lowest, 3'd0, fail_background,
                                                         1'b0, fail_element, fail_address} : 32'd0;

  end

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------

  assign status = {fail_any, 1'b0, aborted, done, busy};

endmodule
