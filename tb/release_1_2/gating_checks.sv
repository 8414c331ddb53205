// ==========================================================================
// gating_checks.sv
// Checkers of the release 1.2 read enables and clock gates
// ==========================================================================

`timescale 1ns / 1ps

// ==========================================================================
// Diversity ring reads
// ==========================================================================

// Both banks are checked at every step against the reads that the points of
// the interpolator need. The checks run on the falling edge of clk, where
// every input here has settled from register outputs, so the values are the
// ones that the next rising edge takes.
module diversity_read_check #(
  parameter int MAX_ERRORS = 20
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       step,
  input  logic [8:0] delay,
  input  logic       low_enable,
  input  logic       low_read,
  input  logic [7:0] low_address,
  input  logic       high_enable,
  input  logic       high_read,
  input  logic [7:0] high_address
);

  localparam int RING      = 512;
  localparam int MAX_DELAY = RING - 1;

  typedef enum int {STEADY, RISE, FALL, JUMP} change_t;

  int  error_count;
  int  steps;
  int  sample;
  int  previous_delay;
  int  older_reads;
  int  newest_reads;
  int  changes     [4];
  int  changes_read[4];
  int  unfilled_falls;
  int  resets;
  bit  was_in_reset;

  initial begin
    error_count    = 0;
    steps          = 0;
    sample         = 0;
    previous_delay = 0;
    older_reads    = 0;
    newest_reads   = 0;
    unfilled_falls = 0;
    resets         = 0;
    was_in_reset   = 1;
    for (int k = 0; k < 4; k++) begin
      changes[k]      = 0;
      changes_read[k] = 0;
    end
  end

  function automatic void report(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR time %0t: diversity ring: %s", $time, message);
  endfunction

  function automatic string change_name(change_t change);
    case (change)
      STEADY:  return "steady";
      RISE:    return "rise";
      FALL:    return "fall";
      default: return "jump";
    endcase
  endfunction

  function automatic void check_bank(string bank, logic enable, logic read, logic [7:0] address,
                                     bit newest_here, bit want, int position, string context_text);
    string point;
    point = newest_here ? "newest" : "older";
    if (enable !== read)
      report($sformatf("%s bank B_MEN %b and B_REN %b differ, %s", bank, enable, read, context_text));
    if (read !== want)
      report($sformatf("%s read in the %s bank is %b, expected %b, %s", point, bank, read, want, context_text));
    else if (want && address !== 8'(position >> 1))
      report($sformatf("%s read in the %s bank at 0x%02h, expected 0x%02h, %s",
                       point, bank, address, 8'(position >> 1), context_text));
  endfunction

  always @(negedge clk) begin
    int      now;
    int      difference;
    change_t change;
    bit      newest_wanted;
    bit      older_wanted;
    int      newest_position;
    int      older_position;
    string   context_text;

    if (rst_n !== 1'b1) begin
      if (!was_in_reset && steps != 0)
        resets++;
      sample         = 0;
      previous_delay = 0;
      was_in_reset   = 1;
    end
    else begin
      was_in_reset = 0;
      if (step === 1'b1) begin
        if ($isunknown(delay)) begin
          report($sformatf("unknown delay at sample %0d", sample));
        end
        else begin
          now        = int'(delay);
          difference = now - previous_delay;
          change     = difference == 0 ? STEADY : difference == 1 ? RISE : difference == -1 ? FALL : JUMP;

          // x[n - Dd] exists from n = Dd on, and x[n - Dd - 1] up to 511 back
          newest_wanted   = now != 0 && sample - now >= 0;
          older_wanted    = (change == FALL || change == JUMP) && now != MAX_DELAY && sample - now - 1 >= 0;
          newest_position = ((sample - now) % RING + RING) % RING;
          older_position  = (newest_position + RING - 1) % RING;
          context_text    = $sformatf("sample %0d, delay %0d after %0d (%s)", sample, now, previous_delay,
                                      change_name(change));

          if (newest_position % 2 == 1) begin
            check_bank("high", high_enable, high_read, high_address, 1, newest_wanted, newest_position, context_text);
            check_bank("low", low_enable, low_read, low_address, 0, older_wanted, older_position, context_text);
          end
          else begin
            check_bank("low", low_enable, low_read, low_address, 1, newest_wanted, newest_position, context_text);
            check_bank("high", high_enable, high_read, high_address, 0, older_wanted, older_position, context_text);
          end

          steps++;
          changes[change]++;
          newest_reads += newest_wanted;
          older_reads  += older_wanted;
          if (older_wanted)
            changes_read[change]++;
          if ((change == FALL || change == JUMP) && !older_wanted)
            unfilled_falls++;
          previous_delay = now;
          sample++;
        end
      end
    end
  end

  function automatic void summary();
    $display("diversity ring: %0d steps, newest reads %0d, older reads %0d, core resets after a step %0d",
             steps, newest_reads, older_reads, resets);
    $display("diversity ring: steady %0d, rises %0d, falls %0d (%0d read), jumps %0d (%0d read), falls and jumps without an older word %0d",
             changes[STEADY], changes[RISE], changes[FALL], changes_read[FALL], changes[JUMP], changes_read[JUMP],
             unfilled_falls);
  endfunction

endmodule

// ==========================================================================
// Settings chains
// ==========================================================================

// A word is in flight while the input differs from stage 0 or two
// neighbouring stages differ. The gate must be open exactly then, at a step,
// and closed in every cycle without a step. The output is also compared with
// the input of DEPTH steps before, which is zero up to DEPTH steps after a
// core reset.
module settings_chain_check #(
  parameter string NAME       = "chain",
  parameter int    DEPTH      = 1,
  parameter int    WIDTH      = 1,
  parameter int    MAX_ERRORS = 20
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        step,
  input  logic                        gate,
  input  logic [WIDTH-1:0]            data_in,
  input  logic [DEPTH-1:0][WIDTH-1:0] stage,
  input  logic [WIDTH-1:0]            data_out
);

  int               error_count;
  int               steps;
  int               open_steps;
  int               most_in_flight;
  int               resets;
  int               resets_in_flight;
  bit               was_in_reset;
  bit               last_in_flight;
  logic [WIDTH-1:0] history [DEPTH];

  initial begin
    error_count      = 0;
    steps            = 0;
    open_steps       = 0;
    most_in_flight   = 0;
    resets           = 0;
    resets_in_flight = 0;
    was_in_reset     = 1;
    last_in_flight   = 0;
    for (int k = 0; k < DEPTH; k++)
      history[k] = '0;
  end

  function automatic void report(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR time %0t: %s: %s", $time, NAME, message);
  endfunction

  function automatic string stages_text();
    string text;
    text = $sformatf("in %h, stages", data_in);
    for (int k = 0; k < DEPTH; k++)
      text = {text, $sformatf(" %h", stage[k])};
    return text;
  endfunction

  always @(negedge clk) begin
    int words;

    if (rst_n !== 1'b1) begin
      if (!was_in_reset && steps != 0) begin
        resets++;
        resets_in_flight += last_in_flight;
      end
      for (int k = 0; k < DEPTH; k++)
        history[k] = '0;
      was_in_reset   = 1;
      last_in_flight = 0;
    end
    else begin
      was_in_reset = 0;

      // words still on their way
      words = int'(data_in !== stage[0]);
      for (int k = 0; k + 1 < DEPTH; k++)
        words += int'(stage[k] !== stage[k + 1]);
      last_in_flight = words != 0;
      if (words > most_in_flight)
        most_in_flight = words;

      if ($isunknown({step, gate}))
        report($sformatf("unknown step %b or gate %b", step, gate));
      else if (!step) begin
        if (gate)
          report($sformatf("gate open in a cycle without a step, %s", stages_text()));
      end
      else begin
        if (!gate && words != 0)
          report($sformatf("gate closed with %0d words in flight, %s", words, stages_text()));
        if (gate && words == 0)
          report($sformatf("gate open with nothing in flight, %s", stages_text()));

        if (data_out !== history[DEPTH - 1])
          report($sformatf("output %h, expected %h from %0d steps before", data_out, history[DEPTH - 1], DEPTH));
        for (int k = DEPTH - 1; k > 0; k--)
          history[k] = history[k - 1];
        history[0] = data_in;

        steps++;
        open_steps += gate;
      end
    end
  end

  function automatic void summary();
    $display("%s: %0d steps, gate open at %0d, at most %0d words in flight, core resets after a step %0d (%0d with words in flight)",
             NAME, steps, open_steps, most_in_flight, resets, resets_in_flight);
  endfunction

endmodule

// ==========================================================================
// Register clock gates
// ==========================================================================

// The settings, the AXI slave's holding registers and the steering results
// are modelled from the ports as the interface specification states them
// (sections 6, 8, 9 and 10). The registers are compared with the model, and
// each gate enable in input_stage, steering_controller and subband_detector
// is judged against it at every rising edge of clk. A gate may be on only
// at an edge with a load event of its registers, and must be on wherever
// the model changes its registers or the specification demands a load.
// Every value is sampled in the active region of the rising edge of clk, so
// the register outputs are those of the edge before and the inputs those
// that the testbench drove at the falling edge.
module register_gate_check
  import sdc_pkg::*;
#(
  parameter int MAX_ERRORS = 20
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        br_valid,

  // AXI ports
  input  logic        awvalid,
  input  logic        awready,
  input  logic [11:0] awaddr,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [11:0] araddr,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,

  // gate enables, in the order of the names below
  input  logic [6:0]  enable,

  // registers compared with the model
  input  settings_t   control,
  input  settings_t   committed,
  input  settings_t   settings,
  input  settings_t   pending_settings,
  input  logic        pending_reinit,
  input  logic [9:0]  held_address,
  input  logic [11:0] held_data,
  input  logic [1:0]  held_strobe,

  // window registers
  input  logic [31:0] windows,
  input  logic [11:0] weight_amplitude,
  input  logic [9:0]  weight_phase,
  input  logic [12:0] weight_i,
  input  logic [12:0] weight_q,
  input  logic [31:0] power_0,
  input  logic [31:0] power_pos,
  input  logic [31:0] power_neg,
  input  logic [31:0] dispersion,
  input  logic [31:0] total
);

  // ========================================================================
  // Constants
  // ========================================================================

  localparam int GATES = 7;

  localparam int PENDING     = 0;
  localparam int SETTINGS    = 1;
  localparam int SEQUENCE    = 2;
  localparam int NEXT_WEIGHT = 3;
  localparam int DIFFERENCE  = 4;
  localparam int STATE       = 5;
  localparam int RESULT      = 6;

  localparam int WINDOW_PERIOD   = 2048 + 64;
  localparam int WINDOW_LAST     = 2047;
  localparam int RESULT_STEPS    = 12;
  localparam int RESULT_CYCLES   = 48;
  localparam int COMMIT_LATENCY  = 4;

  localparam logic [9:0] WORD_CTRL       = 10'h000;
  localparam logic [9:0] WORD_COMMIT     = 10'h001;
  localparam logic [9:0] WORD_DELAY_MAIN = 10'h002;
  localparam logic [9:0] WORD_DELAY_DIV  = 10'h003;
  localparam logic [9:0] WORD_FRAC       = 10'h004;
  localparam logic [9:0] WORD_MAIN_GAIN  = 10'h005;
  localparam logic [9:0] WORD_PHASE_STEP = 10'h006;
  localparam logic [9:0] WORD_AMP_STEP   = 10'h007;
  localparam logic [9:0] WORD_LMS_SHIFT  = 10'h008;
  localparam logic [9:0] WORD_QAM_ORDER  = 10'h009;
  localparam logic [9:0] WORD_STATUS     = 10'h040;
  localparam logic [9:0] WORD_INFO       = 10'h048;
  localparam logic [9:0] WORD_TAPS       = 10'h080;
  localparam logic [9:0] WORD_TAPS_END   = 10'h0BF;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam settings_t RESET_VALUES = '{
    delay_main: 9'd0,
    delay_div:  9'd0,
    frac:       8'd0,
    main_gain:  12'd1024,
    steer_en:   1'b0,
    phase_step: 8'd4,
    amp_step:   8'd16,
    lms_shift:  4'd6,
    qam_order:  2'd0
  };

  typedef struct {
    int        apply_edge;
    settings_t values;
    bit        reinit;
  } commit_t;

  typedef struct {
    bit       steer_en;
    bit [7:0] phase_step;
    bit [7:0] amp_step;
  } window_settings_t;

  // ========================================================================
  // State
  // ========================================================================

  string gate_name [GATES] = '{"pending settings", "settings in force", "steering sequence",
                               "next weight", "difference", "steering state", "window result"};
  int    gate_edges    [GATES];
  int    gate_on       [GATES];
  int    gate_required [GATES];
  int    window_loads  [GATES];

  int          error_count = 0;
  int          edge_number = 0;
  bit          axi_rises   = 0;
  bit [2:0]    core_seen   = '1;
  bit [1:0]    axi_seen    = '1;
  bit          settled     = 0;
  bit          judging     = 0;
  bit          released    = 0;

  // AXI side
  settings_t   control_model;
  settings_t   committed_model;
  bit          address_waiting = 0;
  bit          data_waiting    = 0;
  logic [11:0] address_kept;
  logic [31:0] data_kept;
  logic [3:0]  strobe_kept;
  bit          read_due        = 0;
  bit          read_check_data;
  logic [1:0]  read_response;
  logic [31:0] read_value;
  logic [11:0] read_address;
  logic [31:0] rdata_before;
  logic [1:0]  rresp_before;
  bit          read_before     = 0;
  bit          axi_reset_before = 0;

  // core side
  settings_t   settings_model;
  bit          settings_known  = 0;
  commit_t     commits   [$];
  int          commit_edges [$];
  int          sample_index    = 0;

  // steering windows and results
  window_settings_t window_settings [$];
  int          window_until     = -1;
  bit          window_waiting   = 0;
  bit          window_before    = 0;
  logic [31:0] windows_before   = '0;
  bit [11:0]   amplitude;
  bit [9:0]    phase;
  bit [11:0]   saved_amplitude;
  bit [9:0]    saved_phase;
  bit [33:0]   reference_dispersion;
  bit [33:0]   reference_total;
  bit          have_reference;
  bit [1:0]    move_index;

  // counts for the summary
  int          writes          = 0;
  int          commits_seen    = 0;
  int          reads_checked   = 0;
  int          reloads         = 0;
  int          clears          = 0;
  int          core_loads      = 0;
  int          applies         = 0;
  int          commits_in_reset = 0;
  int          windows_opened  = 0;
  int          results         = 0;

  initial begin
    for (int g = 0; g < GATES; g++) begin
      gate_edges[g]    = 0;
      gate_on[g]       = 0;
      gate_required[g] = 0;
      window_loads[g]  = 0;
    end
    reset_steering();
  end

  function automatic void report(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR time %0t: register gates: %s", $time, message);
  endfunction

  // ========================================================================
  // Gate judgement
  // ========================================================================

  function automatic void judge(int gate, bit allowed, bit required, string event_text);
    gate_edges[gate]++;
    gate_required[gate] += required;
    if ($isunknown(enable[gate])) begin
      report($sformatf("%s gate enable unknown at edge %0d", gate_name[gate], edge_number));
      return;
    end
    gate_on[gate] += enable[gate];
    if (enable[gate] && !allowed)
      report($sformatf("%s gate on at edge %0d without a load event", gate_name[gate], edge_number));
    if (!enable[gate] && required)
      report($sformatf("%s gate off at edge %0d, where %s", gate_name[gate], edge_number, event_text));
  endfunction

  // ========================================================================
  // Settings
  // ========================================================================

  function automatic logic [31:0] control_word(settings_t values, logic [9:0] word);
    case (word)
      WORD_CTRL:       return 32'(values.steer_en);
      WORD_DELAY_MAIN: return 32'(values.delay_main);
      WORD_DELAY_DIV:  return 32'(values.delay_div);
      WORD_FRAC:       return 32'(values.frac);
      WORD_MAIN_GAIN:  return 32'(values.main_gain);
      WORD_PHASE_STEP: return 32'(values.phase_step);
      WORD_AMP_STEP:   return 32'(values.amp_step);
      WORD_LMS_SHIFT:  return 32'(values.lms_shift);
      WORD_QAM_ORDER:  return 32'(values.qam_order);
      default:         return 32'd0;
    endcase
  endfunction

  function automatic bit control_mapped(logic [9:0] word);
    return word == WORD_CTRL || (word >= WORD_DELAY_MAIN && word <= WORD_QAM_ORDER);
  endfunction

  // bytes whose strobe is low keep their bits
  function automatic logic [31:0] merged(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return (data & mask) | (old_value & ~mask);
  endfunction

  function automatic settings_t written(settings_t values, logic [9:0] word, logic [31:0] data,
                                        logic [3:0] strobe);
    logic [31:0] value;
    value = merged(control_word(values, word), data, strobe);
    case (word)
      WORD_CTRL:       values.steer_en   = value[0];
      WORD_DELAY_MAIN: values.delay_main = value[8:0];
      WORD_DELAY_DIV:  values.delay_div  = value[8:0];
      WORD_FRAC:       values.frac       = value[7:0];
      WORD_MAIN_GAIN:  values.main_gain  = value[11:0];
      WORD_PHASE_STEP: values.phase_step = value[7:0];
      WORD_AMP_STEP:   values.amp_step   = value[7:0];
      WORD_LMS_SHIFT:  values.lms_shift  = value[3:0];
      WORD_QAM_ORDER:  values.qam_order  = value[1:0];
      default:         ;
    endcase
    return values;
  endfunction

  // ========================================================================
  // AXI edge
  // ========================================================================

  task automatic axi_edge(bit core_taken);
    bit          in_reset;
    bit          address_handshake;
    bit          data_handshake;
    bit          read_handshake;
    bit          reached;
    bit          accepted;
    bit          commit;
    bit          clear;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [9:0]  word;
    settings_t   control_next;
    settings_t   committed_next;
    settings_t   control_before;

    in_reset          = !axi_seen[1];
    address_handshake = awvalid === 1'b1 && awready === 1'b1;
    data_handshake    = wvalid === 1'b1 && wready === 1'b1;
    read_handshake    = arvalid === 1'b1 && arready === 1'b1;
    clear             = in_reset && core_taken;

    // read data of the last read, and its hold since
    if (judging && read_due) begin
      reads_checked++;
      if (rresp !== read_response)
        report($sformatf("read of 0x%03h answered %b, expected %b", read_address, rresp, read_response));
      else if (read_check_data && rdata !== read_value)
        report($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", read_address, rdata, read_value));
    end
    else if (judging && !read_before && !in_reset && !axi_reset_before &&
             {rdata, rresp} !== {rdata_before, rresp_before})
      report($sformatf("read data changed from 0x%08h to 0x%08h without a read", rdata_before, rdata));
    read_due         = 0;
    read_before      = read_handshake;
    axi_reset_before = in_reset;
    rdata_before     = rdata;
    rresp_before     = rresp;

    // write that reaches the slave
    reached = (address_waiting || address_handshake) && (data_waiting || data_handshake);
    address = address_waiting ? address_kept : awaddr;
    data    = data_waiting ? data_kept : wdata;
    strobe  = data_waiting ? strobe_kept : wstrb;
    word    = address[11:2];
    commit  = word == WORD_COMMIT;

    if (judging && reached && address_waiting && held_address !== address_kept[11:2])
      report($sformatf("held write address 0x%03h, the AW handshake gave 0x%03h",
                       {held_address, 2'b00}, {address_kept[11:2], 2'b00}));
    if (judging && reached && data_waiting && {held_data, held_strobe} !== {data_kept[11:0], strobe_kept[1:0]})
      report($sformatf("held write data 0x%03h strobes %b, the W handshake gave 0x%03h strobes %b",
                       held_data, held_strobe, data_kept[11:0], strobe_kept[1:0]));

    accepted = reached && (control_mapped(word) || (commit && !core_taken));

    // settings model
    control_next   = control_model;
    committed_next = committed_model;
    if (clear) begin
      control_next   = RESET_VALUES;
      committed_next = RESET_VALUES;
      if (settled && released)
        clears++;
      settled = 1;
    end
    else if (in_reset) begin
      control_next = committed_model;
      if (settled)
        reloads++;
    end
    else if (accepted && commit) begin
      committed_next = control_model;
      commits.push_back('{apply_edge: edge_number + COMMIT_LATENCY, values: committed_next,
                          reinit: data[0] & strobe[0]});
      commit_edges.push_back(edge_number);
      commits_seen++;
    end
    else if (accepted) begin
      control_next = written(control_model, word, data, strobe);
      writes++;
    end

    control_before  = control_model;
    control_model   = control_next;
    committed_model = committed_next;

    // channels that wait for the other one
    if (in_reset) begin
      address_waiting = 0;
      data_waiting    = 0;
    end
    else begin
      if (address_handshake) begin
        address_kept = awaddr;
      end
      if (data_handshake) begin
        data_kept   = wdata;
        strobe_kept = wstrb;
      end
      address_waiting = (address_waiting || address_handshake) && !reached;
      data_waiting    = (data_waiting || data_handshake) && !reached;
    end

    // response of the read, due at the next AXI edge
    if (read_handshake) begin
      word            = araddr[11:2];
      read_address    = {word, 2'b00};
      read_due        = 1;
      read_check_data = 1;
      read_value      = 32'd0;
      if (control_mapped(word)) begin
        read_response = OKAY;
        read_value    = control_word(control_before, word);
      end
      else if ((word >= WORD_STATUS && word <= WORD_INFO) || (word >= WORD_TAPS && word <= WORD_TAPS_END)) begin
        // status values and the number of taps are left to the 1.1 testbench
        read_response   = core_taken ? SLVERR : OKAY;
        read_check_data = core_taken;
        if (!core_taken && word >= WORD_TAPS) begin
          read_check_data = 0;
          read_due        = 0;
        end
      end
      else
        read_response = SLVERR;
    end
  endtask

  // ========================================================================
  // Steering model
  // ========================================================================

  function automatic int cosine_entry(int k);
    return int'($floor(16384.0 * $cos(3.14159265358979323846 * real'(k) / 512.0) + 0.5));
  endfunction

  function automatic int cosine_value(int angle);
    if (angle <= 256)
      return cosine_entry(angle);
    else if (angle < 512)
      return -cosine_entry(512 - angle);
    else if (angle <= 768)
      return -cosine_entry(angle - 512);
    else
      return cosine_entry(1024 - angle);
  endfunction

  function automatic int weight_part(int amplitude_value, int cosine);
    return (amplitude_value * cosine + 8192) >>> 14;
  endfunction

  function automatic void reset_steering();
    amplitude            = 12'd1024;
    phase                = '0;
    saved_amplitude      = 12'd1024;
    saved_phase          = '0;
    reference_dispersion = '0;
    reference_total      = '0;
    have_reference       = 0;
    move_index           = '0;
  endfunction

  function automatic void make_move(window_settings_t window);
    int raised;
    int lowered;
    saved_amplitude = amplitude;
    saved_phase     = phase;
    raised          = int'(amplitude) + int'(window.amp_step);
    lowered         = int'(amplitude) - int'(window.amp_step);
    case (move_index)
      2'd0:    phase     = phase + 10'(window.phase_step);
      2'd1:    phase     = phase - 10'(window.phase_step);
      2'd2:    amplitude = raised > 4095 ? 12'd4095 : 12'(raised);
      default: amplitude = lowered < 0 ? 12'd0 : 12'(lowered);
    endcase
  endfunction

  function automatic void revert();
    amplitude  = saved_amplitude;
    phase      = saved_phase;
    move_index = move_index + 2'd1;
  endfunction

  // One window result through the rules of the steering decision, then the
  // window registers against the model.
  function automatic void steer(window_settings_t window);
    longint    slope;
    longint    curvature;
    bit [33:0] measured_dispersion;
    bit [33:0] measured_total;
    bit        better;
    int        expected_i;
    int        expected_q;

    slope               = longint'(power_pos) - longint'(power_neg);
    curvature           = longint'(power_pos) + longint'(power_neg) - 2 * longint'(power_0);
    measured_dispersion = 34'((slope < 0 ? -slope : slope) + (curvature < 0 ? -curvature : curvature));
    measured_total      = 34'(longint'(power_0) + longint'(power_pos) + longint'(power_neg));
    better              = 69'(measured_dispersion) * 69'(reference_total) <
                          69'(reference_dispersion) * 69'(measured_total);

    if (!window.steer_en) begin
      if (have_reference && !better)
        revert();
      have_reference = 0;
    end
    else if (!have_reference || better) begin
      reference_dispersion = measured_dispersion;
      reference_total      = measured_total;
      have_reference       = 1;
      make_move(window);
    end
    else begin
      revert();
      have_reference = 0;
    end

    expected_i = weight_part(int'(amplitude), cosine_value(int'(phase)));
    expected_q = weight_part(int'(amplitude), cosine_value(int'(10'(phase - 10'd256))));

    if (dispersion !== (measured_dispersion > 34'hffff_ffff ? 32'hffff_ffff : measured_dispersion[31:0]))
      report($sformatf("window %0d: DISPERSION 0x%08h, expected satu(D, 32) of D = 0x%09h",
                       results, dispersion, measured_dispersion));
    if (total !== (measured_total > 34'hffff_ffff ? 32'hffff_ffff : measured_total[31:0]))
      report($sformatf("window %0d: TOTAL 0x%08h, expected satu(S, 32) of S = 0x%09h",
                       results, total, measured_total));
    if ({weight_amplitude, weight_phase} !== {amplitude, phase})
      report($sformatf("window %0d: weight A %0d P %0d, expected A %0d P %0d",
                       results, weight_amplitude, weight_phase, amplitude, phase));
    if ({weight_i, weight_q} !== {13'(expected_i), 13'(expected_q)})
      report($sformatf("window %0d: weight (%0d, %0d), expected (%0d, %0d)", results,
                       $signed(weight_i), $signed(weight_q), expected_i, expected_q));
  endfunction

  // ========================================================================
  // Core edge
  // ========================================================================

  task automatic core_edge(settings_t committed_before, bit committed_known, bit dropped, bit load_window);
    settings_t        settings_next;
    bit               apply;
    bit               pending_window;
    bit               in_window;
    bit               accepted;
    window_settings_t window;

    // settings in force
    settings_next = settings_model;
    apply         = 0;
    if (load_window) begin
      settings_next  = committed_before;
      settings_known = settings_known || committed_known;
      while (commits.size() != 0 && commits[0].apply_edge <= edge_number) begin
        void'(commits.pop_front());
        commits_in_reset++;
      end
      core_loads++;
    end
    else begin
      while (commits.size() != 0 && commits[0].apply_edge < edge_number) begin
        report($sformatf("commit due at edge %0d passed without a load", commits[0].apply_edge));
        void'(commits.pop_front());
      end
      if (commits.size() != 0 && commits[0].apply_edge == edge_number) begin
        apply = 1;
        if (judging && {pending_settings, pending_reinit} !== {commits[0].values, commits[0].reinit})
          report($sformatf("pending settings %h reinit %b at edge A + 4, the commit gave %h reinit %b",
                           pending_settings, pending_reinit, commits[0].values, commits[0].reinit));
        settings_next = commits[0].values;
        void'(commits.pop_front());
        applies++;
      end
    end

    while (commit_edges.size() != 0 && commit_edges[0] + COMMIT_LATENCY - 1 < edge_number)
      void'(commit_edges.pop_front());
    pending_window = 0;
    foreach (commit_edges[k])
      if (edge_number > commit_edges[k] && edge_number < commit_edges[k] + COMMIT_LATENCY)
        pending_window = 1;

    if (judging) begin
      judge(PENDING, pending_window, 0, "");
      judge(SETTINGS, load_window || apply, load_window || settings_next !== settings_model,
            load_window ? "the core loads the committed settings" : "a commit applies");
    end
    settings_model = settings_next;

    // steering window of the window registers
    in_window = window_until >= 0 && edge_number <= window_until;
    if (window_waiting && edge_number > window_until) begin
      report($sformatf("no window result within %0d cycles of sample %0d", RESULT_CYCLES,
                       sample_index - 1));
      window_waiting = 0;
    end
    if (judging) begin
      judge(SEQUENCE, in_window, 0, "");
      judge(NEXT_WEIGHT, in_window, 0, "");
      judge(DIFFERENCE, in_window, 0, "");
      judge(STATE, in_window, 0, "");
      judge(RESULT, in_window, 0, "");
      for (int g = SEQUENCE; g <= RESULT; g++)
        window_loads[g] += int'(in_window && enable[g] === 1'b1);
    end

    // window registers, changed at the edge before
    if (dropped) begin
      reset_steering();
      window_settings.delete();
      window_until   = -1;
      window_waiting = 0;
      sample_index   = 0;
    end
    else if (released && windows !== windows_before) begin
      if (!window_before)
        report($sformatf("window registers changed outside the %0d cycles after a window end", RESULT_CYCLES));
      if (windows !== windows_before + 32'd1)
        report($sformatf("WINDOWS went from %0d to %0d", windows_before, windows));
      if (window_settings.size() == 0)
        report("window result without a window end");
      else begin
        window = window_settings.pop_front();
        steer(window);
      end

      // every register group behind these gates takes part in a result
      for (int g = SEQUENCE; g <= RESULT; g++)
        if (window_loads[g] == 0)
          report($sformatf("window %0d: %s gate never on ahead of the window registers", results, gate_name[g]));
      window_waiting = 0;
      results++;
    end
    windows_before = windows;
    window_before  = in_window;

    // samples accepted at this edge
    accepted = !dropped && br_valid === 1'b1;
    if (!dropped)
      released = released || settled;
    if (accepted && released) begin
      if (sample_index % WINDOW_PERIOD == WINDOW_LAST)
        window_settings.push_back('{steer_en: settings_model.steer_en,
                                    phase_step: settings_model.phase_step,
                                    amp_step: settings_model.amp_step});
      if (sample_index % WINDOW_PERIOD == WINDOW_LAST + RESULT_STEPS) begin
        window_until   = edge_number + RESULT_CYCLES;
        window_waiting = 1;
        for (int g = 0; g < GATES; g++)
          window_loads[g] = 0;
        windows_opened++;
      end
      sample_index++;
    end
  endtask

  // ========================================================================
  // Edges
  // ========================================================================

  // axi_clk toggles at the rising edge of clk, so its level half a cycle
  // ahead tells whether the coming edge is an AXI edge.
  always @(negedge clk)
    axi_rises = axi_clk === 1'b0;

  always @(posedge clk) begin
    bit        dropped;
    bit        core_taken;
    bit        load_window;
    settings_t committed_before;
    bit        committed_known;

    if (test_mode !== 1'b0 || scan_en !== 1'b0)
      report($sformatf("test_mode %b or scan_en %b in a functional run", test_mode, scan_en));

    // Core reset sampled low at edge F: samples are dropped at F + 1 to
    // R + 1, the slave sees the core in reset at F + 2 to R + 1, and the
    // core loads the committed settings at F + 2 to R + 2.
    dropped     = !(core_seen[0] && core_seen[1]);
    core_taken  = !core_seen[1];
    load_window = !core_seen[1] || !core_seen[2];

    // registers left by the edge before
    if (judging) begin
      if (control !== control_model)
        report($sformatf("control registers %h, expected %h", control, control_model));
      if (committed !== committed_model)
        report($sformatf("committed settings %h, expected %h", committed, committed_model));
      if (settings_known && settings !== settings_model)
        report($sformatf("settings in force %h, expected %h", settings, settings_model));
    end

    committed_before = committed_model;
    committed_known  = settled;
    if (axi_rises)
      axi_edge(core_taken);
    core_edge(committed_before, committed_known, dropped, load_window);

    judging   = settled;
    core_seen = {core_seen[1:0], rst_n === 1'b1};
    if (axi_rises)
      axi_seen = {axi_seen[0], axi_rst_n === 1'b1};
    edge_number++;
  end

  // ========================================================================
  // Summary
  // ========================================================================

  // Checks of the whole run. With share_limit above 0 every gate must be on
  // at fewer than that many percent of the edges of its clock.
  function automatic void finish(real share_limit);
    real share;
    if (window_waiting)
      $display("register gates: the run ended within %0d cycles of a window end", RESULT_CYCLES);
    for (int g = 0; g < GATES; g++) begin
      if (gate_edges[g] == 0)
        report($sformatf("%s gate judged at no edge", gate_name[g]));
      share = gate_edges[g] == 0 ? 0.0 : 100.0 * real'(gate_on[g]) / real'(gate_edges[g]);
      if (share_limit > 0.0 && share >= share_limit) begin
        error_count++;
        $display("ERROR: register gates: %s gate on at %0.2f %% of its edges, limit %0.1f %%",
                 gate_name[g], share, share_limit);
      end
    end
  endfunction

  function automatic void summary();
    $display("register gates: writes %0d, commits %0d, reads checked %0d, AXI reset reloads %0d, clears after power-up %0d",
             writes, commits_seen, reads_checked, reloads, clears);
    $display("register gates: core loads %0d, commits applied %0d, taken by a core reset %0d, window ends %0d, window results %0d",
             core_loads, applies, commits_in_reset, windows_opened, results);
    for (int g = 0; g < GATES; g++)
      $display("register gate %s: %0d edges, on at %0d (%0.2f %%), loads required at %0d",
               gate_name[g], gate_edges[g], gate_on[g],
               gate_edges[g] == 0 ? 0.0 : 100.0 * real'(gate_on[g]) / real'(gate_edges[g]), gate_required[g]);
  endfunction

endmodule
