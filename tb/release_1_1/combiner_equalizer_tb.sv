// ==========================================================================
// combiner_equalizer_tb.sv
// Self-checking testbench of the combiner and equalizer
// ==========================================================================

`timescale 1ns / 1ps

module combiner_equalizer_tb;

  // ==========================================================================
  // Case limits and codes
  // ==========================================================================

  localparam int MAX_SAMPLES   = 1 << 17;
  localparam int MAX_EXPECTED  = 1 << 16;
  localparam int MAX_OPS       = 1 << 12;
  localparam int MAX_ERRORS    = 20;
  localparam int MAX_OFFSET    = 4;
  localparam int OUTPUT_OFFSET = 2;
  localparam int NEVER         = 32'h7fff_ffff;
  localparam int BOUND_UNIT    = 16;

  // Outputs are judged only from this cycle on, because gate-level runs start
  // from random register contents that both resets need a few edges to clear.
  localparam int JUDGE_FROM   = 6;

  localparam logic [3:0] OP_WRITE      = 4'd1;
  localparam logic [3:0] OP_READ       = 4'd2;
  localparam logic [3:0] OP_CORE_LOW   = 4'd3;
  localparam logic [3:0] OP_CORE_HIGH  = 4'd4;
  localparam logic [3:0] OP_AXI_LOW    = 4'd5;
  localparam logic [3:0] OP_AXI_HIGH   = 4'd6;
  localparam logic [3:0] OP_END        = 4'd7;
  localparam logic [3:0] OP_MARK_START = 4'd8;
  localparam logic [3:0] OP_MARK_STOP  = 4'd9;
  localparam logic [3:0] OP_WRITE_LOST = 4'd10;

  localparam logic [3:0] ENTRY_SYMBOL  = 4'd0;
  localparam logic [3:0] ENTRY_SEGMENT = 4'd1;
  localparam logic [3:0] ENTRY_END     = 4'd2;

  localparam logic [9:0] WORD_COMMIT   = 10'h001;
  localparam logic [9:0] WORD_INFO     = 10'h048;
  localparam logic [1:0] RESP_OKAY     = 2'b00;
  localparam logic [3:0] LAG_HELD      = 4'd15;

  typedef struct packed {
    logic [23:0] cycle;
    logic [3:0]  kind;
    logic [11:0] address;
    logic [3:0]  strobe;
    logic [31:0] data;
    logic [1:0]  response;
    logic        check_data;
    logic [3:0]  w_lag;
    logic        w_first;
    logic [3:0]  ready_lag;
    logic [39:0] sample_index;
  } operation_t;

  // A bound of 0 leaves the symbol to the bit-exact compare alone.
  typedef struct packed {
    logic [11:0] bound;
    logic [19:0] ideal_i;
    logic [19:0] ideal_q;
    logic [3:0]  kind;
    logic [11:0] value_i;
    logic [11:0] value_q;
  } expected_t;

  typedef struct packed {
    logic [7:0]  gap;
    logic [11:0] main_i;
    logic [11:0] main_q;
    logic [11:0] div_i;
    logic [11:0] div_q;
  } sample_t;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  // Initial values guard the clock against runs that randomize variables.
  real         period_ns   = 7.5;
  realtime     half_period = 3.75;
  bit          clock_run   = 1'b0;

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

  // AXI clock rises on every even core edge
  always begin : clock_generator
    wait (clock_run);
    #(half_period);
    clk        = 1'b1;
    s_axi_aclk = ~s_axi_aclk;
    #(half_period);
    clk        = 1'b0;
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
  // Case data
  // ==========================================================================

  // Unused entries keep a marker above the file's word width.
  logic [63:0]  sample_words   [MAX_SAMPLES];
  logic [79:0]  expected_words [MAX_EXPECTED];
  logic [127:0] op_words       [MAX_OPS];
  logic [31:0]  info_words     [4];

  string        case_name;
  int           sample_count;
  int           expected_count;
  int           segment_total;
  int           start_cycle;
  int           minimum_symbols;
  bit           throughput_run;
  int           watchdog_cycles;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int           cycle;
  bit           run_done;
  int           error_count;

  // samples
  int           sample_next;
  int           sample_cycle;
  logic [47:0]  last_sample;
  bit           presented;

  // core reset and accepted samples
  int           core_reset_from;
  int           core_reset_until;
  int           first_release;
  bit           reset_pending;
  bit           edge_in_reset;
  bit           previous_in_reset;
  int           segment_samples;
  int           accepted_total;

  // symbols
  int           expected_next;
  bit           segment_open;
  int           segment_number;
  int           segment_symbols;
  int           symbols_checked;

  // symbols with a bound on their distance from an ideal value
  int           bounded_total;
  int           bounded_checked;
  int           bounded_worst;
  int           bounded_limit;

  // Symbol k leaves with eq_valid high in the cycle that ends OUTPUT_OFFSET
  // edges after the edge that accepts sample 2k + 1 + latency. The latency
  // is learnt from the first symbol and checked against INFO. The history
  // keeps MAX_OFFSET edges, of which only OUTPUT_OFFSET is taken.
  bit           recent_accepted [MAX_OFFSET];
  int           recent_index    [MAX_OFFSET];
  bit           timing_known;
  bit           offset_alive    [MAX_OFFSET];
  int           offset_latency  [MAX_OFFSET];
  bit           info_known;
  int           info_latency;
  bit           hold_valid;
  logic [11:0]  hold_i;
  logic [11:0]  hold_q;

  // ops
  int           op_next;
  int           mark_start;
  int           mark_stop;
  int           mark_symbols;

  // AXI reset
  int           axi_fall_edge;
  int           axi_rise_edge;

  // write channel
  bit           write_busy;
  int           write_op;
  operation_t   write_request;
  int           aw_cycle;
  int           w_cycle;
  bit           aw_done;
  bit           w_done;
  bit           write_reached;
  int           write_edge;
  bit           bready_held;
  bit           write_lost;
  int           writes_done;
  int           writes_lost;

  // read channel
  bit           read_busy;
  int           read_op;
  operation_t   read_request;
  bit           read_reached;
  int           read_edge;
  bit           rready_held;
  int           reads_done;

  // commits waiting for their edge A + 4
  int           commit_edges [$];
  int           commit_ops   [$];
  int           commits_checked;
  int           commits_carried;

  // assertion enables
  bit           core_judging;
  bit           axi_judging;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  // Mismatches are printed and counted instead of raised with $error, which
  // ends a Verilator run at once. Every run then lists its errors and ends
  // with BENCH PASS or BENCH FAIL.
  function automatic void report(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == MAX_ERRORS)
      $display("ERROR cycle %0d: error limit reached, run stopped", cycle);
  endfunction

  function automatic string symbol_text(logic [11:0] value_i, logic [11:0] value_q);
    return $sformatf("(%0d, %0d)", $signed(value_i), $signed(value_q));
  endfunction

  // ==========================================================================
  // Case loading
  // ==========================================================================

  function automatic bit readable(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      report($sformatf("cannot open %s", path));
      return 0;
    end
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic load_case();
    string       folder;
    string       cases_root;
    string       path;
    bit          ended;
    operation_t  op;
    expected_t   entry;
    logic [23:0] previous_cycle;

    for (int i = 0; i < MAX_SAMPLES; i++)
      sample_words[i] = {8'hff, 56'h0};
    for (int i = 0; i < MAX_EXPECTED; i++)
      expected_words[i] = '1;
    for (int i = 0; i < MAX_OPS; i++)
      op_words[i] = '0;
    for (int i = 0; i < 4; i++)
      info_words[i] = '0;

    if (!$value$plusargs("case=%s", case_name)) begin
      report("no +case=NAME given");
      return;
    end
    // The folder of the cases can be moved, so that a patched copy of the
    // project runs its own cases from the same root.
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases/";
    folder = {cases_root, case_name, "/"};

    path = {folder, "samples.hex"};
    if (readable(path))
      $readmemh(path, sample_words);
    path = {folder, "expect.hex"};
    if (readable(path))
      $readmemh(path, expected_words);
    path = {folder, "ops.hex"};
    if (readable(path))
      $readmemh(path, op_words);
    path = {folder, "info.hex"};
    if (readable(path))
      $readmemh(path, info_words);
    if (error_count != 0)
      return;

    // samples
    sample_count = 0;
    while (sample_count < MAX_SAMPLES && sample_words[sample_count][63:56] == 8'h00)
      sample_count++;
    if (sample_count == 0)
      report("samples.hex holds no sample");
    if (sample_count == MAX_SAMPLES)
      report($sformatf("samples.hex fills all %0d entries of the bench", MAX_SAMPLES));

    // expected symbols
    ended          = 0;
    segment_total  = 1;
    expected_count = 0;
    bounded_total  = 0;
    for (int i = 0; i < MAX_EXPECTED && !ended; i++) begin
      entry = expected_t'(expected_words[i]);
      if (entry.kind == ENTRY_SYMBOL && entry.bound == '0 && {entry.ideal_i, entry.ideal_q} != '0) begin
        report($sformatf("expect.hex line %0d has ideal values without a bound", i + 1));
        ended = 1;
      end
      else if (entry.kind == ENTRY_SYMBOL) begin
        expected_count++;
        if (entry.bound != '0)
          bounded_total++;
      end
      else if ({entry.bound, entry.ideal_i, entry.ideal_q} != '0 ||
               !(entry.kind inside {ENTRY_SEGMENT, ENTRY_END})) begin
        report($sformatf("expect.hex line %0d has no valid kind", i + 1));
        ended = 1;
      end
      else if (entry.kind == ENTRY_SEGMENT) begin
        if (i != 0)
          segment_total++;
      end
      else
        ended = 1;
    end
    if (!ended)
      report("expect.hex has no end of data");

    // ops end with an end of run
    ended = 0;
    for (int i = 0; i < MAX_OPS && !ended; i++) begin
      op = operation_t'(op_words[i]);
      if (i > 0 && op.cycle < previous_cycle)
        report($sformatf("ops.hex line %0d is out of cycle order", i + 1));
      if (op.kind == OP_END)
        ended = 1;
      else if (op.kind == 4'd0 || op.kind > OP_WRITE_LOST) begin
        report($sformatf("ops.hex line %0d has kind %0d before any end of run", i + 1, op.kind));
        ended = 1;
      end
      previous_cycle = op.cycle;
    end
    if (!ended)
      report("ops.hex has no end of run");

    // run parameters
    start_cycle     = int'(info_words[0]);
    minimum_symbols = int'(info_words[1]);
    throughput_run  = info_words[2] == 32'd1;
    watchdog_cycles = int'(info_words[3]);
    if (watchdog_cycles <= 0)
      report("info.hex gives no watchdog limit");

    $display("case %s: %0d samples, %0d symbols in %0d segments, watchdog %0d cycles, period %0.3f ns",
             case_name, sample_count, expected_count, segment_total, watchdog_cycles, period_ns);
  endtask

  // ==========================================================================
  // Expected symbols
  // ==========================================================================

  function automatic logic [3:0] entry_kind(int index);
    if (index >= MAX_EXPECTED)
      return 4'hf;
    return expected_words[index][27:24];
  endfunction

  // Move to the entry after the next segment start, or close the data.
  function automatic void next_segment();
    while (entry_kind(expected_next) == ENTRY_SYMBOL)
      expected_next++;
    if (entry_kind(expected_next) == ENTRY_SEGMENT) begin
      expected_next++;
      segment_open = 1;
    end
    else
      segment_open = 0;
    segment_number++;
    segment_symbols = 0;
  endfunction

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  function automatic bit core_in_reset(int edge_cycle);
    return edge_cycle >= core_reset_from && edge_cycle <= core_reset_until;
  endfunction

  function automatic int axi_edge_from(int edge_cycle);
    return (edge_cycle + 1) & ~1;
  endfunction

  // every AXI READY and VALID output must be low, from AXI edge Fa + 2 to Ra + 2
  function automatic bit axi_quiet(int edge_cycle);
    return edge_cycle >= axi_fall_edge + 4 && edge_cycle <= axi_rise_edge + 4;
  endfunction

  // READY outputs are up from AXI edge Ra + 3, the first that an access can reach
  function automatic bit axi_settled(int edge_cycle);
    return axi_rise_edge != NEVER && edge_cycle >= axi_rise_edge + 6;
  endfunction

  // ==========================================================================
  // Operations
  // ==========================================================================

  task automatic start_operations();
    operation_t op;

    op = operation_t'(op_words[op_next]);
    while (!run_done && int'(op.cycle) == cycle) begin
      case (op.kind)
        OP_WRITE, OP_WRITE_LOST: begin
          if (cycle % 2 != 0)
            report($sformatf("op %0d: write at odd cycle", op_next));
          else if (write_busy)
            report($sformatf("op %0d: write would wait for op %0d, which has not completed", op_next, write_op));
          else begin
            write_busy    = 1;
            write_op      = op_next;
            write_request = op;
            aw_cycle      = op.w_first ? cycle + 2 * int'(op.w_lag) : cycle;
            w_cycle       = op.w_first ? cycle : cycle + 2 * int'(op.w_lag);
            aw_done       = 0;
            w_done        = 0;
            write_reached = 0;
            bready_held   = op.ready_lag == LAG_HELD;
            write_lost    = op.kind == OP_WRITE_LOST;
          end
        end

        OP_READ: begin
          if (cycle % 2 != 0)
            report($sformatf("op %0d: read at odd cycle", op_next));
          else if (read_busy)
            report($sformatf("op %0d: read would wait for op %0d, which has not completed", op_next, read_op));
          else begin
            read_busy    = 1;
            read_op      = op_next;
            read_request = op;
            read_reached = 0;
            rready_held  = op.ready_lag == LAG_HELD;
          end
        end

        OP_CORE_LOW: begin
          if (rst_n) begin
            core_reset_from  = cycle + 1;
            core_reset_until = NEVER;
            reset_pending    = 1;
          end
          rst_n = 1'b0;
        end

        OP_CORE_HIGH: begin
          if (!rst_n) begin
            core_reset_until = cycle + 1;
            if (first_release == NEVER)
              first_release = cycle;
          end
          rst_n = 1'b1;
        end

        OP_AXI_LOW: begin
          if (write_busy || read_busy)
            report($sformatf("op %0d: AXI reset asserted while an access is in progress", op_next));
          if (s_axi_aresetn) begin
            axi_fall_edge = axi_edge_from(cycle);
            axi_rise_edge = NEVER;
          end
          s_axi_aresetn = 1'b0;
        end

        OP_AXI_HIGH: begin
          if (!s_axi_aresetn)
            axi_rise_edge = axi_edge_from(cycle);
          s_axi_aresetn = 1'b1;
        end

        OP_MARK_START: mark_start = cycle;

        OP_MARK_STOP:  mark_stop = cycle;

        OP_END:        run_done = 1;

        default:       report($sformatf("op %0d: unknown kind %0d", op_next, op.kind));
      endcase
      if (!run_done) begin
        op_next++;
        op = operation_t'(op_words[op_next]);
      end
    end
  endtask

  // ==========================================================================
  // Stimulus for the coming edge
  // ==========================================================================

  task automatic drive_samples();
    sample_t sample;

    presented = 0;
    if (sample_next < sample_count && cycle == sample_cycle) begin
      sample      = sample_t'(sample_words[sample_next][55:0]);
      presented   = 1;
      last_sample = {sample.main_i, sample.main_q, sample.div_i, sample.div_q};
      sample_next++;
      if (sample_next < sample_count)
        sample_cycle = cycle + 1 + int'(sample_words[sample_next][55:48]);
      br_valid = 1'b1;
      {br_main_i, br_main_q, br_div_i, br_div_q} = last_sample;
    end
    else begin
      br_valid = 1'b0;
      {br_main_i, br_main_q, br_div_i, br_div_q} = ~last_sample;
    end
  endtask

  // Payloads carry their inverse while not valid.
  task automatic drive_axi();
    bit aw_show;
    bit w_show;
    bit ar_show;

    if (cycle % 2 != 0)
      return;

    aw_show = write_busy && !aw_done && cycle >= aw_cycle;
    w_show  = write_busy && !w_done && cycle >= w_cycle;
    s_axi_awvalid = aw_show;
    s_axi_awaddr  = aw_show ? write_request.address : ~write_request.address;
    s_axi_wvalid  = w_show;
    s_axi_wdata   = w_show ? write_request.data : ~write_request.data;
    s_axi_wstrb   = w_show ? write_request.strobe : ~write_request.strobe;
    s_axi_bready  = bready_held ||
                    (write_busy && write_reached &&
                     cycle >= write_edge + 2 + 2 * int'(write_request.ready_lag));

    ar_show = read_busy && !read_reached;
    s_axi_arvalid = ar_show;
    s_axi_araddr  = ar_show ? read_request.address : ~read_request.address;
    s_axi_rready  = rready_held ||
                    (read_busy && read_reached &&
                     cycle >= read_edge + 2 + 2 * int'(read_request.ready_lag));
  endtask

  // ==========================================================================
  // Symbol checks, before the edge
  // ==========================================================================

  // symbol that leaves now if the offset is d + 1 cycles, else -1
  function automatic int symbol_due(int d);
    int steps;
    if (!recent_accepted[d])
      return -1;
    steps = recent_index[d] - 1 - offset_latency[d];
    if (steps < 0 || steps % 2 != 0)
      return -1;
    return steps / 2;
  endfunction

  function automatic void learn_timing(int symbol);
    for (int d = 0; d < MAX_OFFSET; d++) begin
      offset_latency[d] = recent_index[d] - 1 - 2 * symbol;
      offset_alive[d]   = recent_accepted[d] && d + 1 == OUTPUT_OFFSET && offset_latency[d] >= 0 &&
                          (!info_known || offset_latency[d] == info_latency);
      timing_known |= offset_alive[d];
    end
    if (!timing_known)
      report($sformatf("symbol %0d of segment %0d left without a sample 2k + 1 + latency accepted %0d cycles before",
                       symbol, segment_number, OUTPUT_OFFSET));
  endfunction

  // distance of one part from its ideal value, in 1/16 LSB
  function automatic int part_distance(logic [11:0] value, logic [19:0] ideal);
    int distance;
    distance = int'($signed(value)) * BOUND_UNIT - int'($signed(ideal));
    return distance < 0 ? -distance : distance;
  endfunction

  function automatic void check_bound(expected_t entry, int symbol);
    int distance;
    distance = part_distance(eq_i, entry.ideal_i);
    if (part_distance(eq_q, entry.ideal_q) > distance)
      distance = part_distance(eq_q, entry.ideal_q);

    bounded_checked++;
    if (distance > bounded_worst) begin
      bounded_worst = distance;
      bounded_limit = int'(entry.bound);
    end
    if (distance > int'(entry.bound))
      report($sformatf("symbol %0d of segment %0d: %s is %0.2f LSB from the ideal (%0.2f, %0.2f), bound %0.2f LSB",
                       symbol, segment_number, symbol_text(eq_i, eq_q), real'(distance) / BOUND_UNIT,
                       real'(int'($signed(entry.ideal_i))) / BOUND_UNIT,
                       real'(int'($signed(entry.ideal_q))) / BOUND_UNIT, real'(entry.bound) / BOUND_UNIT));
  endfunction

  task automatic check_symbols();
    expected_t   entry;
    int          symbol;
    bit          fits;
    bit          due_all;
    bit          due_any;

    if (cycle < JUDGE_FROM)
      return;

    // symbol timing
    if (eq_valid === 1'b1) begin
      symbol = segment_symbols;
      if (mark_start != NEVER && mark_stop == NEVER)
        mark_symbols++;

      if (previous_in_reset)
        report($sformatf("eq_valid high while the core is in reset (segment %0d)", segment_number));
      else if (!timing_known)
        learn_timing(symbol);
      else begin
        fits = 0;
        for (int d = 0; d < MAX_OFFSET; d++) begin
          if (offset_alive[d] && symbol_due(d) == symbol)
            fits = 1;
          else
            offset_alive[d] = 0;
        end
        if (!fits) begin
          report($sformatf("symbol %0d of segment %0d left at a cycle that fits no fixed latency of the earlier symbols",
                           symbol, segment_number));
          timing_known = 0;
        end
      end

      // value
      entry = expected_t'(expected_words[expected_next]);
      if (!segment_open)
        report($sformatf("symbol %0d of segment %0d %s, but the expected data has no such segment",
                         symbol, segment_number, symbol_text(eq_i, eq_q)));
      else if (entry.kind != ENTRY_SYMBOL)
        report($sformatf("symbol %0d of segment %0d %s, but the segment holds %0d symbols",
                         symbol, segment_number, symbol_text(eq_i, eq_q), symbol));
      else begin
        if ({eq_i, eq_q} !== {entry.value_i, entry.value_q})
          report($sformatf("symbol %0d of segment %0d: expected %s, got %s",
                           symbol, segment_number, symbol_text(entry.value_i, entry.value_q),
                           symbol_text(eq_i, eq_q)));
        if (entry.bound != '0)
          check_bound(entry, symbol);
        expected_next++;
      end
      segment_symbols++;
      symbols_checked++;
    end

    // a symbol due at every offset still possible is missing
    else if (timing_known) begin
      due_all = 1;
      due_any = 0;
      for (int d = 0; d < MAX_OFFSET; d++) begin
        if (offset_alive[d]) begin
          if (symbol_due(d) >= 0) begin
            due_any = 1;
            symbol  = symbol_due(d);
          end
          else
            due_all = 0;
        end
      end
      if (due_all) begin
        report($sformatf("symbol %0d of segment %0d missing", symbol, segment_number));
        if (segment_open && entry_kind(expected_next) == ENTRY_SYMBOL)
          expected_next++;
        segment_symbols++;
      end
      else if (due_any) begin
        for (int d = 0; d < MAX_OFFSET; d++)
          if (symbol_due(d) >= 0)
            offset_alive[d] = 0;
      end
    end

    // eq_i and eq_q hold between symbols
    if (previous_in_reset)
      hold_valid = 0;
    else if (eq_valid === 1'b1 || !hold_valid) begin
      hold_i     = eq_i;
      hold_q     = eq_q;
      hold_valid = 1;
    end
    else if ({eq_i, eq_q} !== {hold_i, hold_q}) begin
      report($sformatf("eq_i, eq_q changed between symbols from %s to %s",
                       symbol_text(hold_i, hold_q), symbol_text(eq_i, eq_q)));
      hold_i = eq_i;
      hold_q = eq_q;
    end
  endtask

  // ==========================================================================
  // AXI checks, before an AXI edge
  // ==========================================================================

  task automatic check_axi();
    if (cycle % 2 != 0 || cycle < JUDGE_FROM)
      return;

    // ready levels
    if (axi_quiet(cycle)) begin
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
        report($sformatf("AXI READY or VALID high in AXI reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    end
    else if (axi_settled(cycle)) begin
      if (s_axi_awready !== !aw_done)
        report($sformatf("awready is %b, expected %b", s_axi_awready, !aw_done));
      if (s_axi_wready !== !w_done)
        report($sformatf("wready is %b, expected %b", s_axi_wready, !w_done));
      if (s_axi_arready !== !read_reached)
        report($sformatf("arready is %b, expected %b", s_axi_arready, !read_reached));
    end

    // write response
    if (s_axi_bvalid === 1'b1) begin
      if (!(write_busy && write_reached))
        report("bvalid high with no write waiting for its response");
      else if (write_lost)
        report($sformatf("op %0d: bvalid high for a write whose response the AXI reset must discard",
                         write_op));
      else if (s_axi_bready) begin
        if (s_axi_bresp !== write_request.response)
          report($sformatf("op %0d: write to 0x%03h answered %b, expected %b",
                           write_op, write_request.address, s_axi_bresp, write_request.response));
        write_busy    = 0;
        write_reached = 0;
        aw_done       = 0;
        w_done        = 0;
        writes_done++;
      end
    end
    else if (write_busy && write_reached && !write_lost && cycle == write_edge + 2)
      report($sformatf("op %0d: bvalid low in the cycle after the write reached the slave at cycle %0d",
                       write_op, write_edge));

    // the AXI reset ends a write with a lost response
    if (write_busy && write_lost && axi_rise_edge == NEVER && cycle >= axi_fall_edge + 4) begin
      if (!write_reached)
        report($sformatf("op %0d: write not at the slave by AXI edge Fa + 1 of the AXI reset at cycle %0d",
                         write_op, axi_fall_edge));
      write_busy    = 0;
      write_reached = 0;
      aw_done       = 0;
      w_done        = 0;
      writes_lost++;
    end

    // write address and data
    if (s_axi_awvalid && s_axi_awready === 1'b1)
      aw_done = 1;
    if (s_axi_wvalid && s_axi_wready === 1'b1)
      w_done = 1;
    if (write_busy && aw_done && w_done && !write_reached) begin
      write_reached = 1;
      write_edge    = cycle;
      if (write_lost && !(axi_rise_edge == NEVER && cycle == axi_fall_edge + 2))
        report($sformatf("op %0d: write with a lost response reached the slave at cycle %0d, not at AXI edge Fa + 1",
                         write_op, cycle));
      if (write_request.address[11:2] == WORD_COMMIT && write_request.response == RESP_OKAY) begin
        commit_edges.push_back(cycle + 4);
        commit_ops.push_back(write_op);
      end
    end

    // read data
    if (s_axi_rvalid === 1'b1) begin
      if (!(read_busy && read_reached))
        report("rvalid high with no read waiting for its data");
      else if (s_axi_rready) begin
        if (s_axi_rresp !== read_request.response)
          report($sformatf("op %0d: read of 0x%03h answered %b, expected %b",
                           read_op, read_request.address, s_axi_rresp, read_request.response));
        else if (read_request.check_data && s_axi_rdata !== read_request.data)
          report($sformatf("op %0d: read of 0x%03h gave 0x%08h, expected 0x%08h",
                           read_op, read_request.address, s_axi_rdata, read_request.data));
        if (read_request.address[11:2] == WORD_INFO && s_axi_rresp === RESP_OKAY)
          check_info(s_axi_rdata);
        read_busy    = 0;
        read_reached = 0;
        reads_done++;
      end
    end
    else if (read_busy && read_reached && cycle == read_edge + 2)
      report($sformatf("op %0d: rvalid low in the cycle after the read reached the slave at cycle %0d",
                       read_op, read_edge));

    // read address
    if (s_axi_arvalid && s_axi_arready === 1'b1 && !read_reached) begin
      read_reached = 1;
      read_edge    = cycle;
    end
  endtask

  // INFO gives the latency in steps
  function automatic void check_info(logic [31:0] info);
    info_known   = 1;
    info_latency = int'(info[15:8]);
    if (timing_known) begin
      timing_known = 0;
      for (int d = 0; d < MAX_OFFSET; d++) begin
        if (offset_latency[d] != info_latency)
          offset_alive[d] = 0;
        timing_known |= offset_alive[d];
      end
      if (!timing_known)
        report($sformatf("INFO gives a latency of %0d steps, which the symbols do not show", info_latency));
    end
  endfunction

  // ==========================================================================
  // Edge bookkeeping
  // ==========================================================================

  task automatic count_edge();
    operation_t op;
    int         sample_index;

    edge_in_reset = core_in_reset(cycle);
    sample_index  = 0;

    // Samples in flight at a core reset are lost. A commit whose edge A + 4
    // falls in the reset stays queued, since the release loads it for sample 0.
    if (edge_in_reset) begin
      segment_samples = 0;
      for (int d = 0; d < MAX_OFFSET; d++)
        recent_accepted[d] = 0;
      if (reset_pending) begin
        reset_pending = 0;
        next_segment();
      end
    end
    else if (presented) begin
      sample_index = segment_samples;
      segment_samples++;
      accepted_total++;

      // first sample accepted at edge A + 4 or later uses the commit
      while (commit_edges.size() != 0 && commit_edges[0] <= cycle) begin
        op = operation_t'(op_words[commit_ops[0]]);
        if (longint'(sample_index) != longint'(op.sample_index))
          report($sformatf("op %0d: commit reached the slave at cycle %0d, its settings start at sample %0d, expected %0d",
                           commit_ops[0], commit_edges[0] - 4, sample_index, op.sample_index));
        commits_checked++;
        if (core_in_reset(commit_edges[0]))
          commits_carried++;
        void'(commit_edges.pop_front());
        void'(commit_ops.pop_front());
      end
    end

    for (int d = MAX_OFFSET - 1; d > 0; d--) begin
      recent_accepted[d] = recent_accepted[d - 1];
      recent_index[d]    = recent_index[d - 1];
    end
    recent_accepted[0] = presented && !edge_in_reset;
    recent_index[0]    = sample_index;

    previous_in_reset  = edge_in_reset;
    core_judging       = cycle >= JUDGE_FROM && first_release != NEVER && cycle >= first_release + 2;
    axi_judging        = cycle >= JUDGE_FROM;
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    real stretch_us;

    if (write_busy)
      report($sformatf("op %0d: write not completed at the end of run", write_op));
    if (read_busy)
      report($sformatf("op %0d: read not completed at the end of run", read_op));
    if (commit_edges.size() != 0)
      report($sformatf("op %0d: no sample accepted with the commit's settings", commit_ops[0]));
    if (sample_next < sample_count)
      report($sformatf("end of run with %0d samples not presented", sample_count - sample_next));

    if (segment_open) begin
      int scan;
      scan = expected_next;
      while (entry_kind(scan) == ENTRY_SYMBOL)
        scan++;
      if (entry_kind(scan) == ENTRY_SEGMENT)
        report($sformatf("expected data has more segments than the %0d seen", segment_number + 1));
    end
    if (segment_symbols < minimum_symbols)
      report($sformatf("last segment gave %0d symbols, at least %0d expected", segment_symbols, minimum_symbols));
    if (symbols_checked == 0)
      report("no symbol was checked");
    if (bounded_checked != bounded_total)
      report($sformatf("%0d of %0d symbols with a bound were checked", bounded_checked, bounded_total));

    if (throughput_run) begin
      if (mark_start == NEVER || mark_stop == NEVER || mark_stop <= mark_start)
        report("throughput marks missing");
      else begin
        stretch_us = real'(mark_stop - mark_start) * period_ns / 1000.0;
        $display("FIGURE throughput_mbaud %0.2f", real'(mark_symbols) / stretch_us);
      end
    end

    $display("cycles %0d, samples accepted %0d, symbols checked %0d, writes %0d, reads %0d, commits %0d, over a reset %0d, responses lost %0d",
             cycle, accepted_total, symbols_checked, writes_done, reads_done, commits_checked, commits_carried,
             writes_lost);
    for (int d = 0; d < MAX_OFFSET; d++)
      if (timing_known && offset_alive[d])
        $display("symbol timing: latency %0d steps, eq_valid %0d cycles after the accepting edge",
                 offset_latency[d], d + 1);
    if (bounded_total != 0)
      $display("symbols checked against a bound: %0d, largest distance %0.2f LSB, bound %0.2f LSB",
               bounded_checked, real'(bounded_worst) / BOUND_UNIT, real'(bounded_limit) / BOUND_UNIT);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic reset_state();
    rst_n             = 1'b0;
    s_axi_aresetn     = 1'b0;
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = 8'h00;
    br_valid          = 1'b0;
    s_axi_awvalid     = 1'b0;
    s_axi_wvalid      = 1'b0;
    s_axi_bready      = 1'b0;
    s_axi_arvalid     = 1'b0;
    s_axi_rready      = 1'b0;
    s_axi_awaddr      = '0;
    s_axi_wdata       = '0;
    s_axi_wstrb       = '0;
    s_axi_araddr      = '0;
    {br_main_i, br_main_q, br_div_i, br_div_q} = '0;

    cycle             = 0;
    run_done          = 0;
    error_count       = 0;
    sample_count      = 0;
    expected_count    = 0;
    segment_total     = 0;
    sample_next       = 0;
    last_sample       = '0;
    presented         = 0;
    core_reset_from   = 0;
    core_reset_until  = NEVER;
    first_release     = NEVER;
    reset_pending     = 0;
    edge_in_reset     = 1;
    previous_in_reset = 1;
    segment_samples   = 0;
    accepted_total    = 0;
    expected_next     = 0;
    segment_open      = 1;
    segment_number    = 0;
    segment_symbols   = 0;
    symbols_checked   = 0;
    bounded_total     = 0;
    bounded_checked   = 0;
    bounded_worst     = 0;
    bounded_limit     = 0;
    timing_known      = 0;
    info_known        = 0;
    info_latency      = 0;
    hold_valid        = 0;
    hold_i            = '0;
    hold_q            = '0;
    op_next           = 0;
    mark_start        = NEVER;
    mark_stop         = NEVER;
    mark_symbols      = 0;
    axi_fall_edge     = 0;
    axi_rise_edge     = NEVER;
    write_busy        = 0;
    write_op          = 0;
    write_request     = '0;
    aw_cycle          = 0;
    w_cycle           = 0;
    aw_done           = 0;
    w_done            = 0;
    write_reached     = 0;
    write_edge        = 0;
    bready_held       = 0;
    write_lost        = 0;
    writes_done       = 0;
    writes_lost       = 0;
    read_busy         = 0;
    read_op           = 0;
    read_request      = '0;
    read_reached      = 0;
    read_edge         = 0;
    rready_held       = 0;
    reads_done        = 0;
    commits_checked   = 0;
    commits_carried   = 0;
    core_judging      = 0;
    axi_judging       = 0;
    for (int d = 0; d < MAX_OFFSET; d++) begin
      recent_accepted[d] = 0;
      recent_index[d]    = 0;
      offset_alive[d]    = 0;
      offset_latency[d]  = 0;
    end
    commit_edges.delete();
    commit_ops.delete();
  endtask

  initial begin : run
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;

    reset_state();
    load_case();

    if (entry_kind(0) == ENTRY_SEGMENT)
      expected_next = 1;
    sample_cycle = start_cycle + int'(sample_words[0][55:48]);

    // Power-up: both resets high for two edges, then low, before cycle 0.
    // The synchronizer outputs then fall once, so that registers with an
    // asynchronous reset and a stopped clock are reset in simulation too.
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    clock_run     = 1;
    repeat (2) @(negedge clk);
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (2) @(negedge clk);

    // drive at the falling edge, judge a quarter period before the rising edge
    run_done  = error_count != 0;
    while (!run_done) begin
      start_operations();
      if (!run_done) begin
        drive_samples();
        drive_axi();

        #(half_period / 2.0);
        check_symbols();
        check_axi();
        count_edge();

        if (cycle >= watchdog_cycles) begin
          report($sformatf("watchdog: no end of run within %0d cycles", watchdog_cycles));
          run_done = 1;
        end
        if (error_count >= MAX_ERRORS)
          run_done = 1;
      end

      // The loop ends on a flag, because leaving it by break lost variable
      // updates in Verilator 5.046.
      if (!run_done) begin
        @(negedge clk);
        cycle++;
      end
    end
    finish_run();
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // eq_valid is a one-cycle pulse
  assert property (@(posedge clk) disable iff (!core_judging)
                   eq_valid |=> !eq_valid)
    else report("eq_valid high for two cycles");

  // no unknown outputs once reset has acted
  assert property (@(posedge clk) disable iff (!core_judging)
                   !$isunknown({eq_valid, eq_i, eq_q}))
    else report($sformatf("unknown core output: eq_valid %b eq_i %h eq_q %h", eq_valid, eq_i, eq_q));

  assert property (@(posedge s_axi_aclk) disable iff (!axi_judging)
                   !$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
    else report("unknown AXI READY or VALID output");

  assert property (@(posedge s_axi_aclk) disable iff (!axi_judging)
                   s_axi_bvalid |-> !$isunknown(s_axi_bresp))
    else report("unknown bresp with bvalid high");

  assert property (@(posedge s_axi_aclk) disable iff (!axi_judging)
                   s_axi_rvalid |-> !$isunknown({s_axi_rdata, s_axi_rresp}))
    else report("unknown rdata or rresp with rvalid high");

  // responses hold while the bench stalls them
  assert property (@(posedge s_axi_aclk) disable iff (!axi_judging || !s_axi_aresetn)
                   s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else report("write response changed while bready was low");

  assert property (@(posedge s_axi_aclk) disable iff (!axi_judging || !s_axi_aresetn)
                   s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable({s_axi_rdata, s_axi_rresp}))
    else report("read data changed while rready was low");

endmodule
