# ==========================================================================
# common.tcl
# Clock gate report of the 1.2 stages
# ==========================================================================

source [file join [file dirname [info script]] .. spare_procs.tcl]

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
