// ==========================================================================
// sram_access_monitor.sv
// SRAM clock edges and pin toggles by access state
// ==========================================================================

`timescale 1ns / 1ps

// Bound into every SRAM wrapper, it reaches the macro as u_macro from the
// wrapper's scope. Each clock pin is counted at its 0-to-1 and 1-to-0
// transitions, binned by the BIST_EN, MEN, WEN and REN pins of its own
// port and mode. Every other input bit is counted at its transitions,
// binned by BIST_EN and the MEN of its port and mode. A transition from or
// to an unknown value is not a toggle, and a toggle or edge seen while a
// binning pin is unknown goes to a bin of its own, which the estimate
// refuses.
module sram_access_monitor;

  // ------------------------------------------------------------------------
  // Pins
  // ------------------------------------------------------------------------

  // Clock pins: A_CLK, B_CLK, A_BIST_CLK, B_BIST_CLK
  localparam int CLOCKS = 4;
  localparam string CLOCK_NAMES [CLOCKS] = '{"A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"};

  // Other inputs in four groups: port A, port B, port A BIST, port B BIST.
  // Bits 0-7 address, 8-39 data, 40-71 byte mask, 72-74 MEN, WEN, REN,
  // 75 DLY (functional) or unused (BIST), 76 BIST_EN (functional groups).
  localparam int GROUPS = 4;
  localparam int BITS = 77;
  localparam string GROUP_PREFIX [GROUPS] = '{"A_", "B_", "A_BIST_", "B_BIST_"};

  wire [CLOCKS-1:0] clocks = {u_macro.B_BIST_CLK, u_macro.A_BIST_CLK, u_macro.B_CLK, u_macro.A_CLK};

  wire [3:0] clock_states [CLOCKS];
  assign clock_states[0] = {u_macro.A_BIST_EN, u_macro.A_MEN, u_macro.A_WEN, u_macro.A_REN};
  assign clock_states[1] = {u_macro.B_BIST_EN, u_macro.B_MEN, u_macro.B_WEN, u_macro.B_REN};
  assign clock_states[2] = {u_macro.A_BIST_EN, u_macro.A_BIST_MEN, u_macro.A_BIST_WEN, u_macro.A_BIST_REN};
  assign clock_states[3] = {u_macro.B_BIST_EN, u_macro.B_BIST_MEN, u_macro.B_BIST_WEN, u_macro.B_BIST_REN};

  wire [BITS-1:0] inputs [GROUPS];
  assign inputs[0] = {u_macro.A_BIST_EN, u_macro.A_DLY, u_macro.A_REN, u_macro.A_WEN, u_macro.A_MEN,
                      u_macro.A_BM, u_macro.A_DIN, u_macro.A_ADDR};
  assign inputs[1] = {u_macro.B_BIST_EN, u_macro.B_DLY, u_macro.B_REN, u_macro.B_WEN, u_macro.B_MEN,
                      u_macro.B_BM, u_macro.B_DIN, u_macro.B_ADDR};
  assign inputs[2] = {2'b00, u_macro.A_BIST_REN, u_macro.A_BIST_WEN, u_macro.A_BIST_MEN,
                      u_macro.A_BIST_BM, u_macro.A_BIST_DIN, u_macro.A_BIST_ADDR};
  assign inputs[3] = {2'b00, u_macro.B_BIST_REN, u_macro.B_BIST_WEN, u_macro.B_BIST_MEN,
                      u_macro.B_BIST_BM, u_macro.B_BIST_DIN, u_macro.B_BIST_ADDR};

  wire [1:0] input_states [GROUPS];
  assign input_states[0] = {u_macro.A_BIST_EN, u_macro.A_MEN};
  assign input_states[1] = {u_macro.B_BIST_EN, u_macro.B_MEN};
  assign input_states[2] = {u_macro.A_BIST_EN, u_macro.A_BIST_MEN};
  assign input_states[3] = {u_macro.B_BIST_EN, u_macro.B_BIST_MEN};

  function automatic string input_name(int group, int bit_index);
    if (bit_index < 8)  return $sformatf("%sADDR[%0d]", GROUP_PREFIX[group], bit_index);
    if (bit_index < 40) return $sformatf("%sDIN[%0d]", GROUP_PREFIX[group], bit_index - 8);
    if (bit_index < 72) return $sformatf("%sBM[%0d]", GROUP_PREFIX[group], bit_index - 40);
    case (bit_index)
      72: return {GROUP_PREFIX[group], "MEN"};
      73: return {GROUP_PREFIX[group], "WEN"};
      74: return {GROUP_PREFIX[group], "REN"};
      75: return {GROUP_PREFIX[group], "DLY"};
      default: return {GROUP_PREFIX[group][0], "_BIST_EN"};
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------

  // bin 16 (clocks) or 4 (inputs) holds the unknown states
  longint edge_counts [CLOCKS][2][17];
  longint toggle_counts [GROUPS][BITS][2][5];
  logic [CLOCKS-1:0] last_clocks;
  logic [BITS-1:0] last_inputs [GROUPS];

  real from_ns;
  real to_ns;

  function automatic bit in_window();
    return $realtime > from_ns && (to_ns < 0.0 || $realtime <= to_ns);
  endfunction

  // window
  initial begin
    if (!$value$plusargs("sram_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("sram_to_ns=%f", to_ns)) to_ns = -1.0;
    foreach (edge_counts[clock, direction, state]) edge_counts[clock][direction][state] = 0;
    foreach (toggle_counts[group, bit_index, direction, state]) toggle_counts[group][bit_index][direction][state] = 0;
    last_clocks = clocks;
    foreach (last_inputs[group]) last_inputs[group] = inputs[group];
  end

  // The pin states are read in the active region of the clock's own
  // transition, before any register on that edge has updated them.
  always @(clocks) begin
    for (int clock = 0; clock < CLOCKS; clock++) begin
      if (in_window() && (last_clocks[clock] === 1'b0 && clocks[clock] === 1'b1
                          || last_clocks[clock] === 1'b1 && clocks[clock] === 1'b0)) begin
        edge_counts[clock][clocks[clock] ? 0 : 1][$isunknown(clock_states[clock]) ? 16 : clock_states[clock]]++;
      end
    end
    last_clocks = clocks;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always @(inputs[group]) begin
      for (int bit_index = 0; bit_index < BITS; bit_index++) begin
        if (in_window() && (last_inputs[group][bit_index] === 1'b0 && inputs[group][bit_index] === 1'b1
                            || last_inputs[group][bit_index] === 1'b1 && inputs[group][bit_index] === 1'b0)) begin
          toggle_counts[group][bit_index][inputs[group][bit_index] ? 0 : 1]
                       [$isunknown(input_states[group]) ? 4 : input_states[group]]++;
        end
      end
      last_inputs[group] = inputs[group];
    end
  end

  // ------------------------------------------------------------------------
  // Counts file
  // ------------------------------------------------------------------------

  // Every bound monitor appends its nonzero bins to the one file.
  final begin
    string path;
    string macro;
    string direction_names [2] = '{"rise", "fall"};
    int file;
    if ($value$plusargs("sram_counts=%s", path)) begin
      macro = $sformatf("%m");
      for (int index = macro.len() - 1; index > 0; index--) begin
        if (macro[index] == ".") begin
          macro = macro.substr(0, index - 1);
          break;
        end
      end
      macro = {macro, ".u_macro"};
      file = $fopen(path, "a");
      $fdisplay(file, "window %s %.3f %.3f", macro, from_ns, to_ns < 0.0 ? $realtime : to_ns);
      for (int clock = 0; clock < CLOCKS; clock++) begin
        for (int direction = 0; direction < 2; direction++) begin
          for (int state = 0; state < 17; state++) begin
            if (edge_counts[clock][direction][state] != 0) begin
              $fdisplay(file, "edges %s %s %s %s %0d", macro, CLOCK_NAMES[clock], direction_names[direction],
                        state == 16 ? "xxxx" : $sformatf("%b", state[3:0]), edge_counts[clock][direction][state]);
            end
          end
        end
      end
      for (int group = 0; group < GROUPS; group++) begin
        for (int bit_index = 0; bit_index < BITS; bit_index++) begin
          for (int direction = 0; direction < 2; direction++) begin
            for (int state = 0; state < 5; state++) begin
              if (toggle_counts[group][bit_index][direction][state] != 0) begin
                $fdisplay(file, "toggles %s %s %s %s %0d", macro, input_name(group, bit_index),
                          direction_names[direction], state == 4 ? "xx" : $sformatf("%b", state[1:0]),
                          toggle_counts[group][bit_index][direction][state]);
              end
            end
          end
        end
      end
      $fclose(file);
    end
  end

endmodule

bind sram_2p_256x32 sram_access_monitor u_access_monitor ();
