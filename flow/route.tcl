# ==========================================================================
# route.tcl
# Global route, antenna repair, detailed route and fill
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage_corners clock_tree

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion the route stops where a gcell edge is short of
# tracks, so a congested placement never reaches detailed routing.
global_route -verbose -congestion_report_file $flow_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_corners global_route

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_corners repaired_route

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
set antennas [check_antennas -report_file $flow_dir/antenna_global.rpt]
puts "antennas on global routes: $antennas"

write_db $flow_dir/global_route.odb

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route \
  -output_drc $flow_dir/route_drc.rpt \
  -verbose    1

set antennas [check_antennas -report_file $flow_dir/antenna_routed.rpt]
puts "antennas after detailed route: $antennas"

# --------------------------------------------------------------------------
# Fill and supplies
# --------------------------------------------------------------------------

# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not connected"
  }
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

write_db $flow_dir/routed.odb

extract_parasitics -ext_model_file $rc_rules
write_spef $flow_dir/routed.spef
read_spef $flow_dir/routed.spef
report_corners routed
foreach corner {slow fast} {
  report_clock_latency -clocks {core_clk axi_clk} -scenes $corner -digits 3
}
report_design_area
