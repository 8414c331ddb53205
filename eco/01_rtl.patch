RTL of release 1.1: the interpolator's points from one bulk delay (a split
diversity ring read twice a sample, a fourth history register), control
registers reloaded from the committed settings during an AXI reset, and a
pending steering trial decided when steering is off.

diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index c56c0db..57dfdef 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -119,6 +119,7 @@ module axi_regs
   logic        write_commit;
   logic        write_error;
   logic        write_accepted;
+  logic        clear_settings;
   settings_t   control;
 
   assign address_handshake = s_axi_awvalid & s_axi_awready;
@@ -199,10 +200,17 @@ module axi_regs
   assign write_error    = ~write_mapped | (write_commit & core_in_reset);
   assign write_accepted = write_reached & ~write_error;
 
-  // control registers
-  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
-    if (!axi_rst_n) begin
+  // Both domains in reset at once clear the settings
+  assign clear_settings = !axi_rst_n && core_in_reset;
+
+  // An AXI reset alone reloads the control registers from the committed
+  // settings rather than clearing them, so they read back the settings in
+  // force and the next commit changes only what was written since.
+  always_ff @(posedge axi_clk) begin
+    if (clear_settings) begin
       control <= CONTROL_RESET;
+    end else if (!axi_rst_n) begin
+      control <= committed;
     end else if (write_accepted) begin
       case (write_address)
         OFFSET_CTRL:       control.steer_en   <= (write_data[0]    & write_mask[0])    | (control.steer_en   & ~write_mask[0]);
@@ -223,7 +231,7 @@ module axi_regs
   // reset values only at an edge where both domains are in reset, so a
   // reset of one domain alone keeps the settings in force.
   always_ff @(posedge axi_clk) begin
-    if (!axi_rst_n && core_in_reset) begin
+    if (clear_settings) begin
       committed <= CONTROL_RESET;
     end else if (write_accepted && write_commit) begin
       committed <= control;
diff --git a/rtl/combiner_equalizer.sv b/rtl/combiner_equalizer.sv
index 5bccf0a..ba9d896 100644
--- a/rtl/combiner_equalizer.sv
+++ b/rtl/combiner_equalizer.sv
@@ -247,6 +247,9 @@ module combiner_equalizer
 
   logic [23:0] delayed_main;
   logic [23:0] delayed_div;
+  logic [23:0] delayed_older;
+  logic        delayed_hold;
+  logic        delayed_refill;
   logic        delayed_live;
 
   delay_line u_delay_main (
@@ -261,7 +264,7 @@ module combiner_equalizer
     .live_out   (delayed_live)
   );
 
-  delay_line u_delay_div (
+  diversity_delay_line u_delay_div (
     .clk        (clk),
     .rst_n      (core_rst_n),
     .step       (step[STEP_DIVERSITY]),
@@ -270,7 +273,9 @@ module combiner_equalizer
     .live_in    (live),
     .delay      (settings.delay_div),
     .sample_out (delayed_div),
-    .live_out   ()
+    .older_out  (delayed_older),
+    .hold_out   (delayed_hold),
+    .refill_out (delayed_refill)
   );
 
   logic [23:0] aligned_main;
@@ -283,6 +288,9 @@ module combiner_equalizer
     .step          (step[STEP_FARROW]),
     .scan_en       (scan_en),
     .diversity_in  (delayed_div),
+    .older_in      (delayed_older),
+    .hold_in       (delayed_hold),
+    .refill_in     (delayed_refill),
     .main_in       (delayed_main),
     .frac          (frac_aligned),
     .live_in       (delayed_live),
diff --git a/rtl/diversity_delay_line.sv b/rtl/diversity_delay_line.sv
new file mode 100644
index 0000000..65ed78c
--- /dev/null
+++ b/rtl/diversity_delay_line.sv
@@ -0,0 +1,193 @@
+// ==========================================================================
+// diversity_delay_line.sv
+// Diversity bulk delay with two reads a sample
+// ==========================================================================
+
+module diversity_delay_line (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        step,
+  input  logic        scan_en,
+
+  input  logic [23:0] sample_in,
+  input  logic        live_in,
+  input  logic [8:0]  delay,
+
+  output logic [23:0] sample_out,
+  output logic [23:0] older_out,
+  output logic        hold_out,
+  output logic        refill_out
+);
+
+  localparam int LATENCY = 3;
+
+  logic        step_clk;
+  logic [8:0]  write_pointer;
+  logic        filled;
+  logic [8:0]  previous_delay;
+  logic [8:0]  read_pointer;
+  logic [8:0]  older_pointer;
+  logic        bypass;
+  logic        zero;
+  logic        older_zero;
+  logic        hold;
+  logic        refill;
+  logic        read_newest;
+  logic        read_older;
+  logic [31:0] read_low;
+  logic [31:0] read_high;
+
+  logic [23:0] bypass_sample_1;
+  logic        select_bypass_1;
+  logic        select_zero_1;
+  logic        select_older_zero_1;
+  logic        select_bank_1;
+  logic        hold_1;
+  logic        refill_1;
+
+  logic [23:0] read_low_2;
+  logic [23:0] read_high_2;
+  logic [23:0] bypass_sample_2;
+  logic        select_bypass_2;
+  logic        select_zero_2;
+  logic        select_older_zero_2;
+  logic        select_bank_2;
+  logic        hold_2;
+  logic        refill_2;
+
+  // The macros are on the gated clock as well, so they see no edge in a gap
+  // and their outputs hold until the read data registers take them.
+  clock_gate u_gate (
+    .clk         (clk),
+    .enable      (step),
+    .test_enable (scan_en),
+    .gated_clk   (step_clk)
+  );
+
+  // Ring position and fill state. The step that gates the clock is the live
+  // flag, so live_in is high at every edge here. It stays in as an operand to
+  // keep the next state equal to that of delay_line for every input.
+  always_ff @(posedge step_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_pointer <= '0;
+      filled        <= 1'b0;
+    end else begin
+      write_pointer <= write_pointer + {8'd0, live_in};
+      filled        <= filled || (live_in && &write_pointer);
+    end
+  end
+
+  // change of delay since the last sample
+  always_ff @(posedge step_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      previous_delay <= '0;
+    end else begin
+      previous_delay <= delay;
+    end
+  end
+
+  assign hold   = {1'b0, delay} == {1'b0, previous_delay} + 10'd1;
+  assign refill = delay != previous_delay && !hold;
+
+  // read requests
+  assign read_pointer  = write_pointer - delay;
+  assign older_pointer = read_pointer - 9'd1;
+  assign bypass        = delay == 9'd0;
+  assign zero          = !filled && delay > write_pointer;
+
+  // At delay 511 the older word is the one being written in this step. It
+  // lies 512 back, so it reads as zero and the port is left idle.
+  assign older_zero    = &delay || (!filled && delay >= write_pointer);
+
+  assign read_newest   = !bypass && !zero;
+  assign read_older    = !older_zero;
+
+  // Banks on address bit 0. The two reads are one sample apart, so they
+  // always fall in different banks.
+  sram_2p_256x32 u_bank_low (
+    .clk           (step_clk),
+    .write_enable  (live_in && !write_pointer[0]),
+    .write_address (write_pointer[8:1]),
+    .write_data    ({8'd0, sample_in}),
+    .read_enable   (read_pointer[0] ? read_older : read_newest),
+    .read_address  (read_pointer[0] ? older_pointer[8:1] : read_pointer[8:1]),
+    .read_data     (read_low)
+  );
+
+  sram_2p_256x32 u_bank_high (
+    .clk           (step_clk),
+    .write_enable  (live_in && write_pointer[0]),
+    .write_address (write_pointer[8:1]),
+    .write_data    ({8'd0, sample_in}),
+    .read_enable   (read_pointer[0] ? read_newest : read_older),
+    .read_address  (read_pointer[0] ? read_pointer[8:1] : older_pointer[8:1]),
+    .read_data     (read_high)
+  );
+
+  // Zero selects reset high, so the read data registers, which have no
+  // reset, never reach the outputs before the first sample.
+  always_ff @(posedge step_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      select_bypass_1     <= 1'b0;
+      select_zero_1       <= 1'b1;
+      select_older_zero_1 <= 1'b1;
+      select_bank_1       <= 1'b0;
+      hold_1              <= 1'b0;
+      refill_1            <= 1'b0;
+      select_bypass_2     <= 1'b0;
+      select_zero_2       <= 1'b1;
+      select_older_zero_2 <= 1'b1;
+      select_bank_2       <= 1'b0;
+      hold_2              <= 1'b0;
+      refill_2            <= 1'b0;
+      sample_out          <= '0;
+      older_out           <= '0;
+      hold_out            <= 1'b0;
+      refill_out          <= 1'b0;
+    end else begin
+      select_bypass_1     <= bypass;
+      select_zero_1       <= zero;
+      select_older_zero_1 <= older_zero;
+      select_bank_1       <= read_pointer[0];
+      hold_1              <= hold;
+      refill_1            <= refill;
+
+      select_bypass_2     <= select_bypass_1;
+      select_zero_2       <= select_zero_1;
+      select_older_zero_2 <= select_older_zero_1;
+      select_bank_2       <= select_bank_1;
+      hold_2              <= hold_1;
+      refill_2            <= refill_1;
+
+      if (select_zero_2) begin
+        sample_out <= '0;
+      end else if (select_bypass_2) begin
+        sample_out <= bypass_sample_2;
+      end else if (select_bank_2) begin
+        sample_out <= read_high_2;
+      end else begin
+        sample_out <= read_low_2;
+      end
+
+      if (select_older_zero_2) begin
+        older_out <= '0;
+      end else if (select_bank_2) begin
+        older_out <= read_low_2;
+      end else begin
+        older_out <= read_high_2;
+      end
+
+      hold_out   <= hold_2;
+      refill_out <= refill_2;
+    end
+  end
+
+  // read data and bypass sample
+  always_ff @(posedge step_clk) begin
+    bypass_sample_1 <= sample_in;
+    bypass_sample_2 <= bypass_sample_1;
+    read_low_2      <= read_low[23:0];
+    read_high_2     <= read_high[23:0];
+  end
+
+endmodule
diff --git a/rtl/farrow_interp.sv b/rtl/farrow_interp.sv
index 47902aa..cf8f419 100644
--- a/rtl/farrow_interp.sv
+++ b/rtl/farrow_interp.sv
@@ -10,6 +10,9 @@ module farrow_interp (
   input  logic        scan_en,
 
   input  logic [23:0] diversity_in,
+  input  logic [23:0] older_in,
+  input  logic        hold_in,
+  input  logic        refill_in,
   input  logic [23:0] main_in,
   input  logic [7:0]  frac,
   input  logic        live_in,
@@ -70,9 +73,14 @@ module farrow_interp (
   for (genvar part = 0; part < 2; part++) begin : g_part
 
     logic signed [11:0] newest;
+    logic signed [11:0] older;
     logic signed [11:0] tap_0;
     logic signed [11:0] tap_1;
     logic signed [11:0] tap_2;
+    logic signed [11:0] tap_3;
+    logic signed [11:0] point_1;
+    logic signed [11:0] point_2;
+    logic signed [11:0] point_3;
 
     logic signed [15:0] a3_1;
     logic signed [15:0] a2_1;
@@ -96,6 +104,27 @@ module farrow_interp (
     logic signed [11:0] result_6;
 
     assign newest = diversity_in[12*part +: 12];
+    assign older  = older_in[12*part +: 12];
+
+    // Older points under the delay of this sample. A rise of one keeps the
+    // points of the sample before, and a fall or a jump takes the second
+    // read. The newest point is always the first read, because after a rise
+    // of one that read is the word the sample before used.
+    always_comb begin
+      if (hold_in) begin
+        point_1 = tap_1;
+        point_2 = tap_2;
+        point_3 = tap_3;
+      end else if (refill_in) begin
+        point_1 = older;
+        point_2 = tap_0;
+        point_3 = tap_1;
+      end else begin
+        point_1 = tap_0;
+        point_2 = tap_1;
+        point_3 = tap_2;
+      end
+    end
 
     // The history also shifts on the steps before the first sample after a
     // reset. The delay line gives zeros there, which stand for vd at a
@@ -105,18 +134,20 @@ module farrow_interp (
         tap_0 <= '0;
         tap_1 <= '0;
         tap_2 <= '0;
+        tap_3 <= '0;
         a3_1  <= '0;
         a2_1  <= '0;
         a1_1  <= '0;
         a0_1  <= '0;
       end else begin
         tap_0 <= newest;
-        tap_1 <= tap_0;
-        tap_2 <= tap_1;
-        a3_1  <= -16'(newest) + 16'sd3 * tap_0 - 16'sd3 * tap_1 + 16'(tap_2);
-        a2_1  <= 16'sd3 * newest - 16'sd6 * tap_0 + 16'sd3 * tap_1;
-        a1_1  <= -16'sd2 * newest - 16'sd3 * tap_0 + 16'sd6 * tap_1 - 16'(tap_2);
-        a0_1  <= 15'sd6 * tap_0;
+        tap_1 <= point_1;
+        tap_2 <= point_2;
+        tap_3 <= point_3;
+        a3_1  <= -16'(newest) + 16'sd3 * point_1 - 16'sd3 * point_2 + 16'(point_3);
+        a2_1  <= 16'sd3 * newest - 16'sd6 * point_1 + 16'sd3 * point_2;
+        a1_1  <= -16'sd2 * newest - 16'sd3 * point_1 + 16'sd6 * point_2 - 16'(point_3);
+        a0_1  <= 15'sd6 * point_1;
       end
     end
 
diff --git a/rtl/input_stage.sv b/rtl/input_stage.sv
index f5c1bae..fdc82dd 100644
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -36,6 +36,7 @@ module input_stage
   logic       commit_apply;
   settings_t  pending_settings;
   logic       pending_reinit;
+  logic       load_committed;
 
   // port registers
   always_ff @(posedge clk or negedge rst_n) begin
@@ -78,9 +79,21 @@ module input_stage
     end
   end
 
+  // The settings are loaded during a core reset and once more at the edge
+  // after it. An overlap with an AXI reset can clear the committed settings
+  // at the release edge itself, which the AXI side cannot foresee without
+  // reading the first synchronizer stage. The extra load takes that clear.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      load_committed <= 1'b1;
+    end else begin
+      load_committed <= 1'b0;
+    end
+  end
+
   // settings in force
   always_ff @(posedge clk) begin
-    if (core_in_reset) begin
+    if (load_committed) begin
       settings <= committed;
     end else if (commit_apply) begin
       settings <= pending_settings;
diff --git a/rtl/steering_controller.sv b/rtl/steering_controller.sv
index 64ad3aa..e2a65be 100644
--- a/rtl/steering_controller.sv
+++ b/rtl/steering_controller.sv
@@ -197,6 +197,13 @@ module steering_controller (
     end else if (decide) begin
       if (!window_steer_en) begin
         have_reference <= 1'b0;
+        // A trial still pending when steering goes off is settled as usual,
+        // so a worse trial weight is not left in use.
+        if (have_reference && !keep) begin
+          amplitude  <= saved_amplitude;
+          phase      <= saved_phase;
+          move_index <= move_index + 2'd1;
+        end
       end else if (move_on) begin
         reference_half  <= {2'd0, half_dispersion};
         reference_total <= total_power;
