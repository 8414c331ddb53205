# ==========================================================================
# eco.tcl
# Repair on extracted parasitics, decaps and incremental reroute
# ==========================================================================

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. eco_common.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage_corners routed 1 1

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
set row_dbu     [expr {round($row_height * $dbu)}]
set site_dbu    [expr {round($site_width * $dbu)}]
set diode_room  [[$db findMaster $antenna_diode] getWidth]
set decap_cells [lmap name {sg13g2_decap_8 sg13g2_decap_4} {$db findMaster $name}]
set row_spans   [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_spans [expr {[$box yMin] / $row_dbu}] [list [$box xMin] [$box xMax]]
}

# taken stretches of each row: cells, and Metal1 wires with their spacing
proc take {bottom top left right} {
  for {set row [expr {$bottom / $::row_dbu}]} {$row * $::row_dbu < $top} {incr row} {
    dict lappend ::taken $row [list $left $right]
  }
}

proc free_gaps {index} {
  lassign [dict get $::row_spans $index] row_left row_right
  set spans [expr {[dict exists $::taken $index] ? [dict get $::taken $index] : {}}]
  set gaps  {}
  set start $row_left
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$left > $start} {
      lappend gaps [list $start [expr {min($left, $row_right)}]]
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < $row_right} {
    lappend gaps [list $start $row_right]
  }
  return $gaps
}

# Antenna repair puts a diode next to a pin of a rerouted net, in its row
# or the one above or below. For every such input, the free stretch nearest
# to it in each of the three rows keeps a diode width.
proc keep_diode_room {nets} {
  set guarded 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![$inst isPlaced]} {
        continue
      }
      set box    [$inst getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set row    [expr {[$box yMin] / $::row_dbu}]
      foreach index [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {![dict exists $::row_spans $index]} {
          continue
        }
        set best {}
        set cost Inf
        foreach gap [free_gaps $index] {
          lassign $gap left right
          if {$right - $left < $::diode_room} {
            continue
          }
          set near [expr {min(max($centre - $::diode_room / 2, $left), $right - $::diode_room)}]
          if {abs($near - $centre) < $cost} {
            set cost [expr {abs($near - $centre)}]
            set best $near
          }
        }
        if {$best ne {}} {
          take [expr {$index * $::row_dbu}] [expr {($index + 1) * $::row_dbu}] $best [expr {$best + $::diode_room}]
        }
      }
      incr guarded
    }
  }
  puts "eco: room for diodes kept beside $guarded pins of rerouted nets"
}

set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}
foreach_metal1_shape $block take
keep_diode_room $rerouted

# Each free stretch takes the widest decaps that fit, from its west end.
# What is left goes to the fill cells.
set decaps     0
set decap_area 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set index [expr {[$box yMin] / $row_dbu}]
  set spans [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
  lappend spans [list [$box xMax] [$box xMax]]
  set start [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    set left [expr {min($left, [$box xMax])}]
    set x    [expr {[$box xMin] + ($start - [$box xMin] + $site_dbu - 1) / $site_dbu * $site_dbu}]
    foreach master $decap_cells {
      set width [$master getWidth]
      while {$x + $width <= $left} {
        set inst [odb::dbInst_create $block $master "decap_$decaps"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus PLACED
        incr decaps
        incr decap_area [expr {$width * [$master getHeight]}]
        incr x $width
      }
    }
    set start [expr {max($start, $right)}]
  }
}
puts [format "eco: %d decaps, %.0f um2" $decaps [expr {$decap_area / double($dbu * $dbu)}]]

global_route -end_incremental -congestion_report_file $flow_dir/eco_congestion.rpt

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

# Antenna repair reruns the router's first passes, so it is repeated only
# while violations remain.
detailed_route \
  -output_drc $flow_dir/eco_drc.rpt \
  -verbose    1

set antennas [check_antennas -report_file $flow_dir/antenna_eco.rpt]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  puts "antennas after route $round: $antennas"
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement -verbose
  detailed_route \
    -output_drc $flow_dir/eco_drc.rpt \
    -verbose    1
  set antennas [check_antennas -report_file $flow_dir/antenna_eco.rpt]
}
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
