# ==========================================================================
# eco.tcl
# Repair on extracted parasitics, decaps and incremental reroute
# ==========================================================================

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. eco_common.tcl]

load_stage_corners routed 1 1

set block [ord::get_db_block]

# each signal net with the instance pins on it, and where they stand
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# --------------------------------------------------------------------------
# Timing on the routed wires
# --------------------------------------------------------------------------

read_extraction eco_before
report_corners eco_before

set before [net_pins]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

remove_fillers
global_route -start_incremental

repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose

# The routed wires of every net whose pins were added, removed, moved or
# resized are destroyed, and the incremental global route gives them new
# guides. Other wires stay as the router left them.
set rerouted {}
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net
}
puts "eco: [llength $rerouted] nets rerouted"

# --------------------------------------------------------------------------
# Decaps
# --------------------------------------------------------------------------

# The kit's decap cells carry Metal1 inside the cell, which is clean only
# where the router sees it before it routes. They go into the free sites
# ahead of the detailed route, clear of the kept Metal1 wires by their
# spacing, and the rerouted nets route round them.
place_decaps $rerouted decap_

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

lassign [route_incremental] antennas
puts "antennas after the repair: $antennas"

# --------------------------------------------------------------------------
# Fill and supplies
# --------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not connected"
  }
}

write_db $flow_dir/eco.odb

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

read_extraction eco
report_corners eco
foreach corner {slow fast} {
  report_clock_latency -clocks {core_clk axi_clk} -scenes $corner -digits 3
}
report_design_area
