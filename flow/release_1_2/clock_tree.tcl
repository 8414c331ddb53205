# ==========================================================================
# clock_tree.tcl
# Clock trees over the spares, port budgets and repair
# ==========================================================================

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage_corners spares 0

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# The tree is that of 1.0, with the spare flops among its sinks. Every
# clock gate is a sink of the tree ahead of it and the root of the branch
# behind it, which the tree builder balances against the rest.
clock_tree_synthesis \
  -buf_list             $clock_cells \
  -sink_clustering_size $clock_fanout \
  -max_skew             $clock_max_skew

report_cts -out_file $flow_dir/clock_tree.rpt
report_clock_gates [ord::get_db_block] $flow_dir/clock_gates.rpt

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $design_margin -cap_margin $design_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

estimate_parasitics -placement
repair_hold
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_corners clock_tree
foreach corner {slow fast} {
  report_clock_latency -clocks {core_clk axi_clk} -scenes $corner -digits 3
}
report_design_area

write_db $flow_dir/clock_tree.odb
