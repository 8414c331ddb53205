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

# An empty list of sources takes every path to the endpoints.
proc worst_slack {sources ends delay} {
  set from [expr {[llength $sources] ? [list -from $sources] : {}}]
  set slacks [lmap path [find_timing_paths {*}$from -to $ends -path_delay $delay -group_path_count 1] {
    get_property $path slack
  }]
  if {$slacks eq {}} {
    error "no timed path to [llength $ends] endpoints ($delay)"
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
# Clock gates
# --------------------------------------------------------------------------

set gate_enable_pin GATE

# registers, SRAMs and clock gates on the clock below a pin
proc clock_fanout {pin} {
  set found [dict create registers {} srams {} gates {}]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq {}} {
    return $found
  }
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell     [get_cells -of_objects $load]
    set lib_cell [get_lib_cells -of_objects $cell]
    set clock    [get_property $load is_register_clock]
    if {[get_property $cell ref_name] eq $::antenna_diode} {
      continue
    } elseif {[get_property $cell is_clock_gate]} {
      dict lappend found gates [get_full_name $cell]
    } elseif {$clock && ([get_property $cell is_memory] || [get_property $cell is_macro])} {
      dict lappend found srams [get_full_name $cell]
    } elseif {$clock && [get_property $cell is_sequential]} {
      dict lappend found registers [get_full_name $cell]
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      dict for {kind names} [clock_fanout [get_pins -of_objects $cell -filter "direction == output"]] {
        dict lappend found $kind {*}$names
      }
    } else {
      error "the clock below [get_full_name $pin] reaches [get_full_name $load], which neither takes the clock nor passes it on"
    }
  }
  return $found
}

# Each clock gate that a broadcast enables gets its fan-out and the slack
# at its enable, both from the broadcast and from any source. Every other
# register or SRAM endpoint is enabled directly.
proc enables {name sources} {
  set lines  {}
  set gated  {}
  set direct {}
  set srams  {}

  foreach pin [endpoints $sources] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_clock_gate]} {
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        set kind sram
        lappend srams [get_full_name $cell]
      } else {
        set kind register
        lappend direct [get_full_name $cell]
      }
      lappend lines [format "direct %s %s kind %s setup %.3f hold %.3f" $name [get_full_name $pin] $kind \
        [worst_slack $sources $pin max] [worst_slack $sources $pin min]]
      continue
    }

    if {[get_property $pin name] ne $::gate_enable_pin} {
      error "broadcast $name reaches [get_full_name $pin], not the enable of the clock gate"
    }
    set fanout [clock_fanout [get_pins -of_objects $cell -filter "direction == output"]]
    set registers [lsort -unique [dict get $fanout registers]]
    set behind    [lsort -unique [dict get $fanout srams]]
    if {[llength $registers] + [llength $behind] == 0} {
      error "clock gate [get_full_name $cell] has no register or SRAM behind it"
    }
    lappend gated {*}$registers
    lappend srams {*}$behind
    lappend lines [format "gate %s %s registers %d srams %d gates %d setup %.3f hold %.3f check_setup %.3f check_hold %.3f" \
      $name [get_full_name $cell] [llength $registers] [llength $behind] [llength [lsort -unique [dict get $fanout gates]]] \
      [worst_slack $sources $pin max] [worst_slack $sources $pin min] [worst_slack {} $pin max] [worst_slack {} $pin min]]
  }

  set gated  [lsort -unique $gated]
  set direct [lsort -unique $direct]
  set both   [llength [lsort -unique [concat $gated $direct]]]
  lappend lines [format "enabled %s gated %d direct %d overlap %d registers %d srams %d" $name \
    [llength $gated] [llength $direct] [expr {[llength $gated] + [llength $direct] - $both}] $both \
    [llength [lsort -unique $srams]]]
  return $lines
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
lappend lines {*}[enables step $step_registers]

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
