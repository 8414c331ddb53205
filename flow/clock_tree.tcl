# ==========================================================================
# clock_tree.tcl
# Clock trees, port budgets and repair at both corners
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage_corners placed 0

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# One tree grows from clk. It reaches the registers directly and behind the
# clock gates, the SRAMs behind the step gates of the delay lines, and the
# AXI registers through the test input of the clock mux. axi_clk enters the
# same mux from s_axi_aclk and shares the branch behind it, which case
# analysis selects in functional mode.
clock_tree_synthesis \
  -buf_list             $clock_cells \
  -sink_clustering_size $clock_fanout \
  -max_skew             $clock_max_skew

report_cts -out_file $flow_dir/clock_tree.rpt

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# The SDC is read again with the tree built, so that port delays count
# from each clock's mean arrival at its registers.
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

# The SRAM data and address pins ask for up to 1 ns of hold, and axi_clk
# comes 0 to 0.6 ns after core_clk, so the margin is repaired at both
# corners across that window.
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
