# ==========================================================================
# eco.tcl
# Repair on extracted parasitics and incremental reroute
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage_corners routed 1 1

set block [ord::get_db_block]

# extracted parasitics, handed to the timer
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $::flow_dir/$name.spef
  read_spef $::flow_dir/$name.spef
}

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

# The routed wires of every net whose pins were added, removed, moved or
# resized are destroyed, and the incremental global route gives them new
# guides. Other wires stay as the router left them.
remove_fillers
global_route -start_incremental

repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose

set changed 0
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets rerouted"

global_route -end_incremental -congestion_report_file $flow_dir/eco_congestion.rpt

# --------------------------------------------------------------------------
# Detailed route, fill and supplies
# --------------------------------------------------------------------------

detailed_route \
  -output_drc $flow_dir/eco_drc.rpt \
  -verbose    1

set antennas [check_antennas -report_file $flow_dir/antenna_eco.rpt]
puts "antennas after the repair: $antennas"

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
