# ==========================================================================
# eco_common.tcl
# Procedures shared by the ECO stages
# ==========================================================================

# --------------------------------------------------------------------------
# Metal1 wiring
# --------------------------------------------------------------------------

# Calls command with the bottom, top, left and right of every signal wire
# and via bottom on Metal1, widened by the layer's spacing on both sides. A
# new cell placed over such a shape would break the spacing or short it.
proc foreach_metal1_shape {block command} {
  set metal1  [[ord::get_db_tech] findLayer Metal1]
  set spacing [$metal1 getSpacing]
  set walker  [odb::dbWireShapeItr]
  set shape   [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[$via getBottomLayer] ne $metal1} {
          continue
        }
      } elseif {[$shape getTechLayer] ne $metal1} {
        continue
      }
      {*}$command [$shape yMin] [$shape yMax] \
        [expr {[$shape xMin] - $spacing}] [expr {[$shape xMax] + $spacing}]
    }
  }
}

# --------------------------------------------------------------------------
# Cells and nets of the start layout
# --------------------------------------------------------------------------

# Cells and nets that the ECO made or changed carry the property eco_new.
proc changed {object} {
  return [expr {[odb::dbBoolProperty_find $object eco_new] ne "NULL"}]
}

# Repair may change the new cells and the changed nets alone. Every other
# cell is locked and dont_touch, and every other net dont_touch, clock nets
# included, so the start layout keeps its cells, sizes and places. The
# status, place and master of every cell are kept for the release.
proc hold_start_layout {block changed_nets} {
  set ::held_status {}
  set ::held_places {}
  set ::held_masters {}
  set ::held_insts {}
  set ::held_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set ::held_status $name [$inst getPlacementStatus]
    dict set ::held_places $name [$inst getLocation]
    if {[changed $inst]} {
      dict set ::held_masters $name [[$inst getMaster] getName]
      continue
    }
    if {[$inst getPlacementStatus] ne "NONE"} {
      $inst setPlacementStatus LOCKED
    }
    if {![$inst isDoNotTouch]} {
      lappend ::held_insts $inst
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $changed_nets [$net getName]] && [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {![$net isDoNotTouch]} {
      lappend ::held_nets $net
      $net setDoNotTouch 1
    }
  }
}

# Releases what hold_start_layout held, marks the cells that repair added,
# and returns the counts of cells added, resized and moved, with the added
# cells. A held cell that moved is an error of the stage.
proc release_start_layout {block} {
  foreach inst $::held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
  set added   {}
  set resized 0
  set moved   0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::held_status $name]} {
      $inst setPlacementStatus [dict get $::held_status $name]
      if {![dict exists $::held_masters $name] && [dict get $::held_places $name] ne [$inst getLocation]} {
        incr moved
      }
      if {[dict exists $::held_masters $name] && [dict get $::held_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
      }
      continue
    }
    odb::dbBoolProperty_create $inst eco_new 1
    lappend added $inst
  }
  return [list [llength $added] $resized $moved $added]
}

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

# extracted parasitics, handed to the timer
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $::flow_dir/$name.spef
  read_spef $::flow_dir/$name.spef
}

# --------------------------------------------------------------------------
# Decaps
# --------------------------------------------------------------------------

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

# Only rerouted nets can break an antenna rule, as the kept wires passed
# the check before. Antenna repair puts a diode next to the pin, in its row
# or the one above or below, and decaps would fill nearly all such sites.
# For every cell with an input on a rerouted net, the free stretch nearest
# to it in each of the three rows therefore keeps a diode width.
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

# Each free stretch takes the widest decaps that fit, from its west end,
# clear of the placed cells and of the Metal1 wires by their spacing. What
# is left goes to the fill cells. The names start with the given prefix.
proc place_decaps {nets prefix} {
  set dbu          [$::block getDbUnitsPerMicron]
  set db           [ord::get_db]
  set ::row_dbu    [expr {round($::row_height * $dbu)}]
  set ::site_dbu   [expr {round($::site_width * $dbu)}]
  set ::diode_room [[$db findMaster $::antenna_diode] getWidth]
  set decap_cells  [lmap name {sg13g2_decap_8 sg13g2_decap_4} {$db findMaster $name}]
  set ::row_spans  [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict set ::row_spans [expr {[$box yMin] / $::row_dbu}] [list [$box xMin] [$box xMax]]
  }

  set ::taken [dict create]
  foreach inst [$::block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
    }
  }
  foreach_metal1_shape $::block take
  keep_diode_room $nets

  set decaps     0
  set decap_area 0
  foreach row [$::block getRows] {
    set box   [$row getBBox]
    set index [expr {[$box yMin] / $::row_dbu}]
    set spans [expr {[dict exists $::taken $index] ? [dict get $::taken $index] : {}}]
    lappend spans [list [$box xMax] [$box xMax]]
    set start [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span left right
      set left [expr {min($left, [$box xMax])}]
      set x    [expr {[$box xMin] + ($start - [$box xMin] + $::site_dbu - 1) / $::site_dbu * $::site_dbu}]
      foreach master $decap_cells {
        set width [$master getWidth]
        while {$x + $width <= $left} {
          set inst [odb::dbInst_create $::block $master "${prefix}$decaps"]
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
}

# --------------------------------------------------------------------------
# Incremental route
# --------------------------------------------------------------------------

# Ends the incremental global route and routes in detail. Antenna repair
# reruns the router's first passes, so it is repeated only while violations
# remain. Returns the violations left and the number of repairs.
proc route_incremental {} {
  global_route -end_incremental -congestion_report_file $::flow_dir/eco_congestion.rpt

  detailed_route \
    -output_drc $::flow_dir/eco_drc.rpt \
    -verbose    1

  set antennas [check_antennas -report_file $::flow_dir/antenna_eco.rpt]
  for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    puts "antennas after route $round: $antennas"
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    check_placement -verbose
    detailed_route \
      -output_drc $::flow_dir/eco_drc.rpt \
      -verbose    1
    set antennas [check_antennas -report_file $::flow_dir/antenna_eco.rpt]
  }
  return [list $antennas [expr {$round - 1}]]
}
