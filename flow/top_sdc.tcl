# ==========================================================================
# top_sdc.tcl
# Functional SDC for the top with resolved port budgets
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner    $::env(TIMING_CORNER)
set mode      [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
set views_dir $::env(VIEWS_DIR)
set spef      $views_dir/$top.spef

if {$corner ni {slow fast}} {
  error "TIMING_CORNER is '$corner', not slow or fast"
}

# The functional files keep their names, and the shift ones carry the mode.
switch $mode {
  func {
    set mode_sdc   $sdc_file
    set mode_title Functional
    set suffix     $corner
  }
  shift {
    set mode_sdc   $shift_sdc
    set mode_title "Scan shift"
    set suffix     shift_$corner
  }
  default {
    error "TIMING_MODE is '$mode', not func or shift"
  }
}
set top_sdc $views_dir/${top}_$suffix.sdc
set record  $views_dir/port_slack_$suffix.txt

read_liberty [set cell_lib_$corner]
read_liberty [set sram_lib_$corner]
read_db $flow_dir/final.odb

# The parasitics come ahead of the SDC, so that the reference register of
# each budget is chosen on the extracted tree.
read_spef $spef
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Clock arrivals
# --------------------------------------------------------------------------

proc rise_arrival {pin side} {
  set time [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $time]} {
    error "no $side arrival of a rising clock at [get_full_name $pin]"
  }
  return $time
}

# Each port budget counts from the register whose clock arrival is nearest
# the mean. Its arrivals are kept without the clock's source latency,
# which the timer adds to a delay on the clock alone.
proc clock_origin {clock} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "at_mean_arrival $clock gives '$words', not a clock and a reference pin"
  }
  set pin    [lindex $words 3]
  set source [get_property [get_clocks $clock] sources]
  if {[llength $source] != 1} {
    error "$clock has [llength $source] source pins, not one"
  }
  set source_early [rise_arrival $source min]
  set source_late  [rise_arrival $source max]
  return [dict create \
    clock     $clock \
    mean      [mean_clock_arrival $clock] \
    reference [get_full_name $pin] \
    source    [get_full_name $source] \
    early     [expr {[rise_arrival $pin min] - $source_early}] \
    late      [expr {[rise_arrival $pin max] - $source_late}] \
    window    [expr {$source_late - $source_early}]]
}

# the plain delay of one budget, and how it was found
proc resolve {origin command side budget} {
  set window [dict get $origin window]
  switch $command,$side {
    set_input_delay,-max  {lassign {1 late 0}   sign edge window_sign}
    set_input_delay,-min  {lassign {1 early 0}  sign edge window_sign}
    set_output_delay,-max {lassign {-1 early -1} sign edge window_sign}
    set_output_delay,-min {lassign {-1 late 1}  sign edge window_sign}
  }
  set arrival [dict get $origin $edge]
  set delay   [expr {$budget + $sign * $arrival + $window_sign * $window}]
  set how     [format "%s %s %.4f (%s arrival)" $budget [expr {$sign > 0 ? "+" : "-"}] $arrival $edge]
  if {$window_sign != 0 && $window != 0.0} {
    append how [format " %s %.4f (source latency window)" [expr {$window_sign > 0 ? "+" : "-"}] $window]
  }
  return [list [format %.4f $delay] $how]
}

set budget_rule {
# Each budget of the committed SDC counts from the clock arrival at the
# register nearest the registers' mean, and is resolved here at this
# corner from that register's arrival after the clock port. An input delay
# adds the late arrival to -max and the early one to -min. An output delay
# takes the early arrival off -max and the late one off -min. The timer
# credits the window of a clock's source latency back to an output delay
# counted from a register, because launch and capture share it, so that
# window is also taken off -max and added to -min. The rest of that credit
# is lost here, so an output can time up to the register's spread between
# early and late arrival worse than under the committed SDC.
}

proc derivation {origin corner} {
  dict with origin {
    set lines [list \
      [format "# %s at the %s corner: mean arrival %.4f ns at the registers." $clock $corner $mean] \
      [format "# The nearest register, %s," $reference] \
      [format "# arrives %.4f ns early and %.4f ns late after the edge at %s." $early $late $source]]
    if {$window != 0.0} {
      lappend lines [format "# %s itself comes 0 to %.4f ns after the ideal edge." $source $window]
    }
    return [join $lines "\n"]
  }
}

# --------------------------------------------------------------------------
# Port slacks under the committed SDC
# --------------------------------------------------------------------------

# The top SDC must time every port as the committed one does, which the
# hand-off check confirms against this record.
set channel [open $record w]
foreach clock [all_clocks] {
  set origin [clock_origin [get_name $clock]]
  puts $channel [format "# spread %s %.6f" [get_name $clock] [expr {[dict get $origin late] - [dict get $origin early]}]]
}
set ports [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]
foreach port [lsort -dictionary $ports] {
  set object [get_ports $port]
  puts $channel [format "%-22s %12s %12s" $port [get_property $object slack_max] [get_property $object slack_min]]
}
close $channel

# --------------------------------------------------------------------------
# Top SDC
# --------------------------------------------------------------------------

set channel [open $mode_sdc]
set lines   [split [read $channel] "\n"]
close $channel

set banner [join [list \
  "# [string repeat = 74]" \
  "# [file tail $top_sdc]" \
  "# $mode_title constraints of $top for the top, $corner corner" \
  "# [string repeat = 74]" \
  "" \
  "# Generated by flow/top_sdc.tcl with the $corner corner loaded, from" \
  "#   $mode_sdc" \
  "#   $flow_dir/final.odb" \
  "#   $spef" \
  "# Do not edit. Port delays count from the clock edge at the block's clock" \
  "# pins and hold the clock arrival of this corner, so each corner has a" \
  "# file of its own."] "\n"]

# The source banner is the first four lines.
if {![string match "# ====*" [lindex $lines 0]] || ![string match "# ====*" [lindex $lines 3]]} {
  error "$mode_sdc does not begin with a ruled banner"
}
set output  [list $banner]
set origins [dict create]
set number  4
foreach line [lrange $lines 4 end] {
  incr number
  if {[regexp {^\s*source\s} $line]} {
    continue
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    if {![dict size $origins]} {
      lappend output [string trim $budget_rule "\n"]
    }
    dict set origins $name [clock_origin $clock]
    lappend output "" [derivation [dict get $origins $name] $corner]
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(\S.*)$} \
         $line -> command name side budget ports]} {
    if {![dict exists $origins $name]} {
      error "$mode_sdc:$number: \$$name is not set from at_mean_arrival above"
    }
    if {![string is double -strict $budget]} {
      error "$mode_sdc:$number: budget '$budget' is not a number"
    }
    set origin [dict get $origins $name]
    lassign [resolve $origin $command $side $budget] delay how
    lappend output "# $how"
    lappend output "$command -clock [dict get $origin clock] $side $delay $ports"
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}|/opt/} $line]} {
    error "$mode_sdc:$number: no rule to resolve '$line'"
  }
  lappend output $line
}
if {![dict size $origins]} {
  error "$mode_sdc sets no budget from at_mean_arrival"
}

set channel [open $top_sdc w]
puts -nonewline $channel [join $output "\n"]
close $channel

dict for {name origin} $origins {
  puts [format "top sdc %s %s: %s mean %.4f, reference %s early %.4f late %.4f window %.4f" $mode $corner \
    [dict get $origin clock] [dict get $origin mean] [dict get $origin reference] \
    [dict get $origin early] [dict get $origin late] [dict get $origin window]]
}
puts "top sdc $mode $corner: wrote $top_sdc"
