# ==========================================================================
# shift.sdc
# Scan shift mode constraints
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# The test clock mux feeds the AXI domain from clk, so core_clk is the only
# clock and s_axi_aclk reaches no register.
create_clock -name core_clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# --------------------------------------------------------------------------
# Variation
# --------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Test mode: the AXI domain runs on clk and both reset synchronizers are
# bypassed. scan_en stays free so that shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------------------
# Design rules
# --------------------------------------------------------------------------

# The nets are those of functional mode, so they are held to its limit of
# 1.0 ns of transition here too.
set_max_transition 1.0 [current_design]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# The demapper's lighter load counts in functional mode only, so every
# output carries the full test load here.
set_load 0.020 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets, against the mean clock arrival at the registers
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# s_axi_aclk ends at the test clock mux, whose select shuts it, and gets
# the budget of any other input.
set timed_inputs [get_ports {br_valid br_main_i br_main_q br_div_i br_div_q
                             s_axi_aclk s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata
                             s_axi_wstrb s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready
                             scan_en scan_in}]
set_input_delay {*}$core_outside -max 12.0 $timed_inputs
set_input_delay {*}$core_outside -min 0.0  $timed_inputs

set_output_delay {*}$core_outside -max 12.0 [all_outputs]
set_output_delay {*}$core_outside -min 0.0  [all_outputs]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# With the synchronizers bypassed, rst_n reaches the reset of every core
# register. It is static while the chains shift, so its path is bounded
# to what the shift period leaves after the 12 ns budget of the tester.
# The input delay only gives the timer a start.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_max_delay 28.0 -ignore_clock_latency -from [get_ports rst_n]

# No hold check on rst_n, which changes only between shift sequences.
set_false_path -hold -from [get_ports rst_n]

# s_axi_aresetn reaches the reset of every AXI register in the same way,
# and is bounded alike.
set_input_delay 0.0 -clock core_clk [get_ports s_axi_aresetn]
set_max_delay 28.0 -ignore_clock_latency -from [get_ports s_axi_aresetn]

# No hold check on s_axi_aresetn, which changes only between shift sequences.
set_false_path -hold -from [get_ports s_axi_aresetn]
