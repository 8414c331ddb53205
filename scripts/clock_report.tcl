# ==========================================================================
# clock_report.tcl
# Clock arrival and skew at register and SRAM pins
# ==========================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner      $::env(TIMING_CORNER)
set spef        $::env(VIEWS_DIR)/$top.spef
set report_file $::env(REPORTS_DIR)/clock_$corner.txt
set clocks      {core_clk axi_clk}

if {$corner ni {slow fast}} {
  error "TIMING_CORNER is '$corner', not slow or fast"
}

read_liberty [set cell_lib_$corner]
read_liberty [set sram_lib_$corner]
read_db $flow_dir/final.odb

# The arrivals are those of the block's own trees. The source latency of
# axi_clk comes from the divider at the top and is left out.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $spef

# arrival midway between early and late, as the port budgets count it
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc sink_line {clock kind arrivals} {
  if {$arrivals eq {}} {
    return [format "%-9s %-16s %6d %7s %7s %7s %7s" $clock $kind 0 - - - -]
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [format "%-9s %-16s %6d %7.3f %7.3f %7.3f %7.3f" $clock $kind [llength $arrivals] \
    $low [mean $arrivals] $high [expr {$high - $low}]]
}

# --------------------------------------------------------------------------
# Registers on port paths
# --------------------------------------------------------------------------

# first and last registers of every data port; clock ports are left out
set data_inputs [lmap port [all_inputs] {expr {[get_property $port clocks] eq "" ? $port : [continue]}}]
set port_pins   [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                        [get_fanin -to [all_outputs] -startpoints_only -flat]]
set port_cells  [dict create]
foreach pin $port_pins {
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------

# Each clock pin is sorted by the clocks that reach it, because
# all_registers -clock also returns the AXI registers for core_clk, whose
# path through the test clock mux is cut by case analysis.
set arrivals      [dict create]
set port_arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set kind [expr {[get_property $cell is_memory] || [get_property $cell is_macro] ? "srams" : "registers"}]
  set pin_clocks [get_property $pin clocks]
  if {$pin_clocks eq {}} {
    continue
  }
  set time [arrival $pin]
  foreach clock $pin_clocks {
    set name [get_full_name $clock]
    dict lappend arrivals "$name $kind" $time
    if {$kind eq "registers" && [dict exists $port_cells [get_full_name $cell]]} {
      dict lappend port_arrivals $name $time
    }
  }
}

set sink_lines {}
set port_lines {}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    error "clock $clock is not defined"
  }
  if {![dict exists $arrivals "$clock registers"]} {
    error "clock $clock reaches no register"
  }
  if {![dict exists $port_arrivals $clock]} {
    error "clock $clock has no register on a port path"
  }
  set registers [dict get $arrivals "$clock registers"]
  set srams     [expr {[dict exists $arrivals "$clock srams"] ? [dict get $arrivals "$clock srams"] : {}}]
  lappend sink_lines [sink_line $clock registers $registers]
  lappend sink_lines [sink_line $clock "SRAM clock pins" $srams]

  set clock_mean [mean $registers]
  set offsets    [lmap time [dict get $port_arrivals $clock] {expr {abs($time - $clock_mean)}}]
  set period     [get_property [get_clocks $clock] period]
  lappend port_lines [format "%-9s %7.3f %9d %7.3f %8.3f %7.3f %7.3f" $clock $period [llength $offsets] \
    $clock_mean [tcl::mathfunc::max {*}$offsets] [expr {0.02 * $period}] [expr {0.03 * $period}]]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set channel [open $report_file w]
puts $channel "Clock arrival at the $corner corner"
puts $channel "database    $flow_dir/final.odb"
puts $channel "parasitics  $spef"
puts $channel ""
puts $channel "Arrival at each clock pin in ns, midway between early and late, without source latency."
puts $channel ""
puts $channel [format "%-9s %-16s %6s %7s %7s %7s %7s" clock sinks pins min mean max skew]
puts $channel [join $sink_lines "\n"]
puts $channel ""
puts $channel "Registers on port paths, largest offset from the mean arrival of all registers of"
puts $channel "their clock, in ns. The sign-off holds it to 2% of the period or 0.300 ns, and to 3%"
puts $channel "or 0.500 ns with macros."
puts $channel ""
puts $channel [format "%-9s %7s %9s %7s %8s %7s %7s" clock period registers mean offset 2% 3%]
puts $channel [join $port_lines "\n"]
close $channel
