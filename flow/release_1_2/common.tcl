# ==========================================================================
# common.tcl
# Netlist, row and clock gate procedures of the 1.2 stages
# ==========================================================================

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

proc is_buffer {inst} {
  foreach pattern $::buffer_patterns {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_clock_gate {inst} {
  expr {[$inst findITerm GCLK] ne "NULL"}
}

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] getName] in [dict values $::scan_twins]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Nets below a net through buffers and inverters, the net itself first.
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [output_net $inst]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# nets of a tree that reach the given pin of a scan flop
proc tree_leaves {nets pin} {
  set leaves {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin && [is_scan_flop [$iterm getInst]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc net_distance {net x y} {
  set best Inf
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $best
}

# The nearest net of the list that can take one more load within the
# fanout limit, or NULL.
proc nearest_with_room {nets x y} {
  set best     "NULL"
  set distance Inf
  foreach net $nets {
    if {[input_count $net] >= $::clock_fanout} {
      continue
    }
    set here [net_distance $net $x $y]
    if {$here < $distance} {
      set best     $net
      set distance $here
    }
  }
  return $best
}

# --------------------------------------------------------------------------
# Free sites
# --------------------------------------------------------------------------

# Free stretches of each row after every placed cell and blockage, as a
# list of rows {y x orient gaps} in ::rows.
proc free_rows {block} {
  set ::row_dbu  [expr {round($::row_height * [$block getDbUnitsPerMicron])}]
  set ::site_dbu [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
  set occupied [dict create]
  set boxes [lmap inst [$block getInsts] {expr {[$inst isPlaced] ? [$inst getBBox] : [continue]}}]
  lappend boxes {*}[lmap blockage [$block getBlockages] {$blockage getBBox}]
  foreach box $boxes {
    for {set row [expr {[$box yMin] / $::row_dbu}]} {$row * $::row_dbu < [$box yMax]} {incr row} {
      dict lappend occupied $row [list [$box xMin] [$box xMax]]
    }
  }
  set ::rows {}
  foreach row [$block getRows] {
    set box   [$row getBBox]
    set index [expr {[$box yMin] / $::row_dbu}]
    set taken [expr {[dict exists $occupied $index] ? [lsort -integer -index 0 [dict get $occupied $index]] : {}}]
    set gaps  {}
    set start [$box xMin]
    foreach span $taken {
      lassign $span left right
      if {$left > $start} {
        lappend gaps [list $start [expr {min($left, [$box xMax])}]]
      }
      set start [expr {max($start, $right)}]
    }
    if {$start < [$box xMax]} {
      lappend gaps [list $start [$box xMax]]
    }
    lappend ::rows [list [$box yMin] [$box xMin] [$row getOrient] $gaps]
  }
}

# Puts an instance on the free stretch nearest to a point and takes the
# sites it covers out of the stretch.
proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best  {}
  set cost  Inf
  set index 0
  foreach row $::rows {
    lassign $row row_y row_x orient gaps
    set dy [expr {abs($row_y - $y)}]
    if {$dy < $cost} {
      foreach gap $gaps {
        lassign $gap left right
        if {$right - $left < $width} {
          continue
        }
        set want  [expr {min(max($x - $width / 2, $left), $right - $width)}]
        set sites [expr {($want - $row_x) / $::site_dbu}]
        set here  [expr {$row_x + $sites * $::site_dbu}]
        if {$here < $left} {
          incr here $::site_dbu
        }
        if {$here + $width > $right} {
          continue
        }
        set here_cost [expr {abs($here + $width / 2 - $x) + $dy}]
        if {$here_cost < $cost} {
          set cost $here_cost
          set best [list $index $gap $here $row_y $orient]
        }
      }
    }
    incr index
  }
  if {$best eq {}} {
    error "no free sites for [$inst getName]"
  }
  lassign $best index gap here row_y orient
  lassign $gap left right
  set gaps [lindex $::rows $index 3]
  set rest {}
  if {$here > $left} {
    lappend rest [list $left $here]
  }
  if {$here + $width < $right} {
    lappend rest [list [expr {$here + $width}] $right]
  }
  set position [lsearch -exact $gaps $gap]
  lset ::rows $index 3 [lreplace $gaps $position $position {*}$rest]
  $inst setOrient $orient
  $inst setLocation $here $row_y
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# Each clock gate with the buffers ahead of it up to its clock's root, those
# of them that serve the gate alone, and the buffers, registers and gates
# of the branch behind it. A gate at the root of its branch has every
# buffer of the branch behind it and few or none of its own ahead.
proc report_clock_gates {block file} {
  set rows {}
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
      continue
    }
    set net   [[$inst findITerm CLK] getNet]
    set ahead 0
    set own   0
    set alone 1
    while {$net ne "NULL"} {
      set alone  [expr {$alone && [input_count $net] == 1}]
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_buffer $driver]} {
        break
      }
      incr ahead
      incr own $alone
      set net [[$driver findITerm A] getNet]
    }
    set root [expr {$net eq "NULL" ? "-" : [$net getName]}]

    set buffers   0
    set registers 0
    set gates     0
    set direct    0
    set output    [[$inst findITerm GCLK] getNet]
    set nets      [expr {$output eq "NULL" ? {} : [list $output]}]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_buffer $load]} {
          incr buffers
          lappend nets [output_net $load]
        } elseif {[is_clock_gate $load]} {
          incr gates
        } else {
          incr registers
          incr direct [expr {$index == 0}]
        }
      }
    }
    lappend rows [list [$inst getName] $root $ahead $own $buffers $registers $direct $gates]
  }

  set handle [open $file w]
  puts $handle [format "%-48s %-14s %5s %5s %7s %9s %6s %5s" gate root ahead own behind registers direct gates]
  set total_behind 0
  set total_own    0
  foreach row [lsort -index 0 $rows] {
    puts $handle [format "%-48s %-14s %5d %5d %7d %9d %6d %5d" {*}$row]
    incr total_own    [lindex $row 3]
    incr total_behind [lindex $row 4]
  }
  close $handle
  puts "clock gates: [llength $rows] gates, $total_behind buffers behind them, $total_own buffers ahead that serve one gate alone"
  return $rows
}
