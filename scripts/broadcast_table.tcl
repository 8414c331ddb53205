# ==========================================================================
# broadcast_table.tcl
# Slack and fanout of the valid and error broadcasts
# ==========================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner      $::env(TIMING_CORNER)
set spef        $::env(VIEWS_DIR)/$top.spef
set report_file $::env(REPORTS_DIR)/broadcast_$corner.txt

if {$corner ni {slow fast}} {
  error "TIMING_CORNER is '$corner', not slow or fast"
}

read_liberty [set cell_lib_$corner]
read_liberty [set sram_lib_$corner]
read_db $flow_dir/final.odb

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef

# Scan data inputs and scan outputs take a broadcast only in shift, so
# they are no endpoints of it.
set scan_data_pin SCD
set scan_outputs  [lmap port [get_ports scan_out*] {get_full_name $port}]

proc endpoints {registers} {
  set outputs [get_pins -of_objects $registers -filter "direction == output"]
  set found {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      set scan [expr {[get_full_name $pin] in $::scan_outputs}]
    } else {
      set scan [expr {[get_property $pin name] eq $::scan_data_pin}]
    }
    if {!$scan} {
      lappend found $pin
    }
  }
  return $found
}

proc worst_slack {sources ends delay} {
  set slacks [lmap path [find_timing_paths -from $sources -to $ends -path_delay $delay -group_path_count 1] {
    get_property $path slack
  }]
  if {$slacks eq {}} {
    error "no timed path from the broadcast registers ($delay)"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# sources, endpoints by kind, largest fanout of one source, worst slacks
proc measure {name sources} {
  if {[llength $sources] == 0} {
    error "broadcast $name has no source register"
  }
  set ends [endpoints $sources]
  if {[llength $ends] == 0} {
    error "broadcast $name finds no endpoint"
  }

  set kinds [dict create gates 0 srams 0 registers 0 ports 0]
  foreach pin $ends {
    set cell [get_cells -quiet -of_objects $pin]
    if {[get_property $pin is_port]} {
      dict incr kinds ports
    } elseif {[get_property $cell is_clock_gate]} {
      dict incr kinds gates
    } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      dict incr kinds srams
    } else {
      dict incr kinds registers
    }
  }

  set largest 0
  foreach source $sources {
    set largest [expr {max($largest, [llength [endpoints $source]])}]
  }

  return [format "broadcast %s sources %d endpoints %d gates %d srams %d registers %d ports %d largest %d setup %.3f hold %.3f" \
    $name [llength $sources] [llength $ends] {*}[dict values $kinds] $largest \
    [worst_slack $sources $ends max] [worst_slack $sources $ends min]]
}

# --------------------------------------------------------------------------
# Broadcasts
# --------------------------------------------------------------------------

# The sample step is registered in several copies at the input stage, and
# each copy drives the clock-gate enables and registers of a few units.
set step_registers [get_cells -filter "is_sequential == 1" u_input.step*]

# The slicer error is registered once and copied for every multiplier of
# the update, whose products are registered as the gradients.
set error_registers [get_cells -filter "is_sequential == 1" {u_equalizer.error_i* u_equalizer.error_q*}]
set error_copies    [get_cells -filter "is_sequential == 1" u_equalizer.error_operand_*]

set lines [list \
  "corner $corner" \
  "database $flow_dir/final.odb" \
  "parasitics $spef" \
  [measure step         $step_registers] \
  [measure error        $error_registers] \
  [measure error_copies $error_copies]]

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
