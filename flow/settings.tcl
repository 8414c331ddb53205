# ==========================================================================
# settings.tcl
# Kit views and floorplan targets of the layout
# ==========================================================================

# --------------------------------------------------------------------------
# Run
# --------------------------------------------------------------------------

set flow_dir        $::env(FLOW_DIR)
set netlist         $::env(FLOW_NETLIST)
set sdc_file        $::env(FLOW_SDC)
set shift_sdc       constraints/shift.sdc
set top             combiner_equalizer

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------

# The technology and cell LEFs are the flow platform's copies of the kit's,
# which the sign-off reads too. Their via rules differ in name from the
# kit's own, so a DEF written with the kit's copy does not read back.
set kit_dir         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef        $platform_dir/lef/sg13g2_tech.lef
set cell_lef        $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef        $kit_dir/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
set cell_lib_slow   $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib_slow   $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set cell_lib_fast   $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_lib_fast   $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
set rc_rules        $platform_dir/IHP_rcx_patterns.rules
set rc_estimates    $platform_dir/setRC.tcl
set sram_pattern    RM_IHPSG13_2P_*
set site            CoreSite
set site_width      0.48
set row_height      3.78
set track_x         0.48
set track_y         0.42
set tie_pattern     sg13g2_tie*
set buffer_patterns {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}

# flop and its scan twin
set scan_twins {
  sg13g2_dfrbp_1    sg13g2_sdfrbp_1
  sg13g2_dfrbp_2    sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set utilization     0.52
set utilization_tol 0.01
set aspect_ratio    1.6
set notch_width     0.40
set notch_height    0.45
set notch_skin      0.21
set core_margin_x   3.84
set core_margin_y   3.78

# The outline was sized at RTL freeze (dcc1add) from the cells at scan area
# and the utilization above, and stays fixed from there on.
set die_width       1730.40
set die_height      1084.86

# --------------------------------------------------------------------------
# SRAM column
# --------------------------------------------------------------------------

set sram_halo       10.0
set sram_channel    60.48
set lower_orient    MX
set upper_orient    R0

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set edge_pin_layer  Metal3
set south_pin_layer Metal2
set west_pin_pitch  2.1
set notch_pin_pitch 2.1
set south_pin_pitch 4.8
set port_buffer     sg13g2_buf_4

# side of each port group, by name prefix
set pin_sides {
  br_               west
  eq_               notch
  s_axi_            south
  clk               south
  rst_n             south
  test_mode         south
  scan_             south
}

# --------------------------------------------------------------------------
# Routing and scan
# --------------------------------------------------------------------------

set signal_layers   Metal1-Metal5
set scan_chains     8
set chain_balance   0.10

# asynchronous inputs, whose synchronizers' first stages end no chain
set async_inputs    {rst_n s_axi_aresetn}

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------

# The kit's Liberty limits every pin, clock pins too, to a fanout of 8.
# Port registers must stay within 150 ps of their clock's mean arrival,
# which bounds the skew of the whole tree. The tree builder keeps part of
# its limit back for what repair and routing add, so a limit of 80 ps
# builds a tree of about 50 ps.
set clock_fanout    8
set clock_max_skew  0.08
set clock_cells     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Setup repair aims past the 0.3 ns band in which an endpoint counts as
# near-critical, and hold repair leaves 0.15 ns for the sign-off's own
# extraction and corners.
set setup_margin    0.30
set hold_margin     0.15

# The sign-off extracts the slow corner at 1.12 times the nominal
# capacitance that the flow extracts, so repair holds slew and capacitance
# 15% inside the limits.
set design_margin   15

# Cells that repair never uses. The delay cells serve hold repair only,
# because on a path that also needs speed they cost setup slack.
set dont_use_cells  {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}
set delay_cells     {sg13g2_dlygate*}

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Capacity kept back per layer in global routing, so that Metal2 stays
# open for pin access in detailed routing.
set layer_adjustments {
  Metal2            0.60
  Metal3            0.50
  Metal4            0.15
  Metal5            0.15
}
set antenna_diode   sg13g2_antennanp
set antenna_margin  10
set fill_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# --------------------------------------------------------------------------
# Design loading
# --------------------------------------------------------------------------

proc read_libraries {} {
  read_liberty $::cell_lib_slow
  read_liberty $::sram_lib_slow
}

proc load_stage {name} {
  read_libraries
  read_db $::flow_dir/$name.odb
  read_sdc $::sdc_file
}

# The slow corner times setup and the fast one hold, each with its own
# SRAM view. After the clock tree the SDC is read with the tree built, so
# that its port budgets count from the registers' mean clock arrival.
# Wire estimates take the platform's values, which are fitted to the
# extraction rules, because the LEF's give about half the capacitance.
#
# With shift set, the shift mode is timed beside the functional one in
# scenes shift_slow and shift_fast, so that hold repair sees the scan enable,
# which the functional constraints hold at 0.
proc load_stage_corners {name {tree_built 1} {shift 0}} {
  define_corners slow fast
  read_liberty -corner slow $::cell_lib_slow
  read_liberty -corner slow $::sram_lib_slow
  read_liberty -corner fast $::cell_lib_fast
  read_liberty -corner fast $::sram_lib_fast
  read_db $::flow_dir/$name.odb
  set ::clock_tree_built $tree_built
  if {$shift} {
    set_mode func
  }
  read_sdc $::sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$shift} {
    set_mode shift
    define_scene shift_slow -mode shift -liberty [list $::cell_lib_slow $::sram_lib_slow]
    define_scene shift_fast -mode shift -liberty [list $::cell_lib_fast $::sram_lib_fast]
    read_sdc $::shift_sdc
    set_propagated_clock [all_clocks]
    set_mode func
  }
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  source $::rc_estimates
  set_dont_use [concat $::dont_use_cells $::delay_cells]
}

# hold repair, with the delay cells allowed
proc repair_hold {} {
  unset_dont_use $::delay_cells
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::setup_margin
  set_dont_use $::delay_cells
}

# setup and hold slack at each corner, and the worst paths to a file
proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "timing %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $::flow_dir/${stage}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $::flow_dir/${stage}_${corner}_hold.rpt
  }
}
