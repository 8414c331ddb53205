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
