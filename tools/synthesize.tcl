# ==========================================================================
# synthesize.tcl
# Synthesis of the block at the slow corner
# ==========================================================================

if {[llength $argv] != 5} {
    error "synthesize.tcl takes the top, the RTL list, the SDC, the output folder and the thread count"
}
lassign $argv top rtl_list sdc_file out_dir threads

set_thread_count $threads

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Standard cells come first, since the first library sets the units.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# The technology LEF gives wire values, in place of the wire-load model.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Clock gates stay in their wrapper, delay cells are left to hold repair,
# scan flip-flops and latches come in with the chains, and sg13g2_dfrbp_2
# is barred as in the OpenROAD flow's platform for this kit.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate4sd* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dfrbp_2}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# --------------------------------------------------------------------------
# Registers and hierarchy
# --------------------------------------------------------------------------

# Registers keep their names, their polarity and their number, so that the
# netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules for the cell report, with logic optimised across them.
set_keep_hierarchy -all -across

# --------------------------------------------------------------------------
# Layout estimate
# --------------------------------------------------------------------------

# The estimate of the layout counts no derate of its own, so the 5% of the
# sign-off corner is given here. It costs about 1% of cells.
set_layout_estimate -figures {derate 0.05}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set list_file [open $rtl_list]
set rtl_files [read $list_file]
close $list_file

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/$top.v

report_results                     > $out_dir/results.rpt
report_checks -path_count 20       > $out_dir/timing.rpt
report_estimate -path_count 4      > $out_dir/estimate.rpt
report_check_types                 > $out_dir/electrical.rpt
report_cell_usage                  > $out_dir/cells.rpt
report_self_check                  > $out_dir/self_check.rpt

# cells and area by unit, without buffers and ties
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell is_buffer]} {
        continue
    }
    set master [get_property $cell ref_name]
    if {[string match sg13g2_tie* $master]} {
        continue
    }
    set path [split [get_full_name $cell] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    if {![info exists cells($unit)]} {
        set cells($unit)     0
        set registers($unit) 0
        set area($unit)      0.0
        set macros($unit)    0
    }
    if {[get_property $cell is_macro]} {
        incr macros($unit)
        continue
    }
    incr cells($unit)
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    if {[string match sg13g2_*df* $master]} {
        incr registers($unit)
    }
}

set heading "%-28s %8s %10s %12s %7s"
set row     "%-28s %8d %10d %12.1f %7d"
set total   {0 0 0.0 0}
set report  [open $out_dir/units.rpt w]
puts $report [format $heading unit cells registers area_um2 macros]
foreach unit [lsort [array names cells]] {
    set figures [list $cells($unit) $registers($unit) $area($unit) $macros($unit)]
    puts $report [format $row $unit {*}$figures]
    set total [lmap sum $total figure $figures {expr {$sum + $figure}}]
}
puts $report [format $row total {*}$total]
close $report
