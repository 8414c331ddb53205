# ==========================================================================
# power_grid.tcl
# Rails, SRAM straps and TopMetal1 supply stripes
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage scan

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The TopMetal1 stripes are the block's supply pins, which the top joins
# from TopMetal2. Most of the drop sits in the via stacks down to the rails,
# so the stripes are wide for more cuts and close for short rails: 5 um
# every 50 um per net holds 3% at a local density of 5 W/mm2.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.00 -pitch 50.0 -offset 12.5 -spacing 20.0

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# --------------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------------

# Horizontal Metal5 straps cross the SRAM supply pins, which run upright on
# Metal4. VDD! covers only the third of the macro next to its pin edge, so
# the pitch leaves at least two straps of each net across it in either
# orientation.
set sram_masters [lsort -unique [lmap cell [get_cells -filter "ref_name =~ $sram_pattern"] {get_property $cell ref_name}]]
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains Core

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.0 -offset 4.0 -spacing 8.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not connected"
  }
}

write_db $flow_dir/grid.odb
