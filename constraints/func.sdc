# ==========================================================================
# func.sdc
# Functional mode constraints
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period 7.5 [get_ports clk]

# axi_clk is core_clk divided by two at the modem top, so its edges line up
# with every second core_clk edge. The divider makes s_axi_aclk reach the
# pins 0 to 0.6 ns after clk, and that window is a source latency so that
# setup and hold of every crossing are timed across it.
create_clock -name axi_clk -period 15.0 -waveform {0.0 7.5} [get_ports s_axi_aclk]
set_clock_latency -source -min 0.0 [get_clocks axi_clk]
set_clock_latency -source -max 0.6 [get_clocks axi_clk]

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

# Functional operation: the test clock mux passes s_axi_aclk and both
# reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

# No shift in functional operation: the scan muxes pass functional data
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Design rules
# --------------------------------------------------------------------------

# Repair holds every net to 1.0 ns of transition at the slow corner, well
# inside the library's 2.5 ns. At a 7.5 ns period a slower edge means a weak
# driver on a long wire, whose delay then swings widely with load and corner.
set_max_transition 1.0 [current_design]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set equalized_outputs [get_ports {eq_valid eq_i eq_q}]
set axi_outputs       [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp
                                  s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp}]
set scan_outputs      [get_ports scan_out]

set_load 0.010 $equalized_outputs
set_load 0.020 $axi_outputs
set_load 0.020 $scan_outputs

# --------------------------------------------------------------------------
# Port budgets, against the mean clock arrival at the registers
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside  [at_mean_arrival axi_clk]

# branch inputs from the resampler
set branch_inputs [get_ports {br_valid br_main_i br_main_q br_div_i br_div_q}]
set_input_delay {*}$core_outside -max 3.4 $branch_inputs
set_input_delay {*}$core_outside -min 0.0 $branch_inputs

# equalized symbols to the demapper
set_output_delay {*}$core_outside -max 2.6 $equalized_outputs
set_output_delay {*}$core_outside -min 0.0 $equalized_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb
                           s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready}]
set_input_delay  {*}$axi_outside -max 7.5 $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 7.5 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# scan ports
set scan_inputs [get_ports scan_in]
set_input_delay  {*}$core_outside -max 3.75 $scan_inputs
set_input_delay  {*}$core_outside -min 0.0  $scan_inputs
set_output_delay {*}$core_outside -max 3.75 $scan_outputs
set_output_delay {*}$core_outside -min 0.0  $scan_outputs

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# rst_n is asynchronous and enters the two-stage synchronizer of core_clk.
# The input delay only gives the timer a start, and the maximum delay
# bounds the path to the first stage to one core_clk period.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]

# No hold check on rst_n, because the synchronizer takes either edge.
set_false_path -hold -from [get_ports rst_n]

# s_axi_aresetn is asynchronous and enters the two-stage synchronizer of
# axi_clk, and its path to the first stage is bounded to one axi_clk period.
set_input_delay 0.0 -clock axi_clk [get_ports s_axi_aresetn]
set_max_delay 15.0 -ignore_clock_latency -from [get_ports s_axi_aresetn]

# No hold check on s_axi_aresetn, because the synchronizer takes either edge.
set_false_path -hold -from [get_ports s_axi_aresetn]
