# ==========================================================================
# stage_counts.tcl
# Violation counts of one stage, mode and corner
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(COUNTS_THREADS)

# --------------------------------------------------------------------------
# Repeated global route
# --------------------------------------------------------------------------

# The global routes of the route stage are not kept in its database, so
# they are routed again once for all global_route sessions. Both corners
# and the layout's SDC are loaded as in the route stage, because the router
# weighs each net by its slack and the timing of one mode and corner would
# give other wires.
if {[info exists ::env(WRITE_ROUTES)]} {
  set record   $::env(WRITE_ROUTES)
  set database $flow_dir/global_route.odb
  file delete -force $record
  foreach file [list $database $sdc_file] {
    if {![file isfile $file]} {
      error "$file is missing"
    }
  }

  load_stage_corners global_route
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -verbose

  set spef_stem [file rootname $record]
  estimate_parasitics -global_routing -spef_file $spef_stem.spef
  set antennas [check_antennas]
  if {![string is integer -strict $antennas]} {
    error "check_antennas returned '$antennas'"
  }

  set channel [open $record.new w]
  puts $channel "database=$database"
  puts $channel "sdc=$sdc_file"
  puts $channel "antennas=$antennas"
  foreach corner {slow fast} {
    if {![file isfile ${spef_stem}_$corner.spef]} {
      error "estimate_parasitics wrote no ${spef_stem}_$corner.spef"
    }
    puts $channel "spef_$corner=${spef_stem}_$corner.spef"
  }
  close $channel
  file rename -force $record.new $record
  exit
}

# --------------------------------------------------------------------------
# Session
# --------------------------------------------------------------------------

set stage       $::env(STAGE)
set mode        $::env(MODE)
set corner      $::env(TIMING_CORNER)
set counts_file $::env(COUNTS_FILE)

# stage: clock tree built, parasitics, antennas, markers of the detailed route
set stages {
  placed        {0  placement      n/a      {}}
  clock_tree    {1  placement      n/a      {}}
  global_route  {1  global_routes  routes   {}}
  routed        {1  routed.spef    checked  route_drc.rpt}
  eco           {1  eco.spef       checked  eco_drc.rpt}
  final         {1  eco.spef       checked  eco_drc.rpt}
}

set near_margin 0.3
set slew_share  0.8

if {![dict exists $stages $stage]} {
  error "STAGE is '$stage', not one of [dict keys $stages]"
}
if {$mode ni {func shift}} {
  error "MODE is '$mode', not func or shift"
}
if {$corner ni {slow fast}} {
  error "TIMING_CORNER is '$corner', not slow or fast"
}
if {[file rootname [file tail $sdc_file]] ne $mode} {
  error "FLOW_SDC $sdc_file is not the SDC of mode $mode"
}
lassign [dict get $stages $stage] tree_built parasitics antennas drc_report

set database $flow_dir/$stage.odb
foreach file [list $database $sdc_file] {
  if {![file isfile $file]} {
    error "$file is missing"
  }
}

# --------------------------------------------------------------------------
# Design and parasitics
# --------------------------------------------------------------------------

# One corner per session. With both corners loaded, the latency of the
# divided AXI clock mixes them and hold at the fast corner is wrong.
read_liberty [set cell_lib_$corner]
read_liberty [set sram_lib_$corner]
read_db $database

# The port budgets of the SDC count from the mean clock arrival once the
# tree is built, and clocks are ideal before it.
set ::clock_tree_built $tree_built
read_sdc $sdc_file
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal $signal_layers -clock $signal_layers

if {$parasitics eq "placement"} {
  source $rc_estimates
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routes"} {
  set routes_file $::env(ROUTES_RECORD)
  set routes      [dict create]
  set channel     [open $routes_file]
  set number      0
  while {[gets $channel line] >= 0} {
    incr number
    if {![regexp {^(database|sdc|antennas|spef_slow|spef_fast)=(.+)$} $line -> key value]} {
      close $channel
      error "$routes_file:$number: unparsed line: $line"
    }
    dict set routes $key $value
  }
  close $channel
  foreach key {database sdc antennas spef_slow spef_fast} {
    if {![dict exists $routes $key]} {
      error "$routes_file gives no $key"
    }
  }
  if {[dict get $routes database] ne $database} {
    error "$routes_file routed [dict get $routes database], not $database"
  }
  set parasitics [dict get $routes spef_$corner]
  if {![file isfile $parasitics]} {
    error "$parasitics is missing"
  }
  read_spef $parasitics
} else {
  set parasitics $flow_dir/$parasitics
  if {![file isfile $parasitics]} {
    error "$parasitics is missing"
  }
  read_spef $parasitics
}

# --------------------------------------------------------------------------
# Setup and hold
# --------------------------------------------------------------------------

# Worst slack of each endpoint within the near margin, from one path per
# endpoint. The counts must agree with the timer's own totals.
proc endpoint_slacks {delay} {
  set most  1000000
  set paths [find_timing_paths -path_delay $delay -group_path_count $most -endpoint_path_count 1 \
    -slack_max $::near_margin]
  if {[llength $paths] >= $most} {
    error "$delay: $most paths or more within $::near_margin ns, the list may be cut"
  }
  set slacks [dict create]
  foreach path $paths {
    set pin   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

proc timing_counts {delay} {
  set worst [sta::worst_slack -$delay]
  set total [sta::total_negative_slack -$delay]

  set violators 0
  set near      0
  set sum       0.0
  set least     {}
  dict for {pin slack} [endpoint_slacks $delay] {
    if {$slack < 0} {
      incr violators
      set sum [expr {$sum + $slack}]
    } elseif {$slack < $::near_margin} {
      incr near
    }
    if {$least eq {} || $slack < $least} {
      set least $slack
    }
  }

  if {$violators != [sta::endpoint_violation_count $delay]} {
    error "$delay: $violators violating endpoints found, the timer counts [sta::endpoint_violation_count $delay]"
  }
  if {abs($sum - $total) > 0.001} {
    error "$delay: violating endpoints add up to $sum ns, the timer's TNS is $total ns"
  }
  if {$worst < $::near_margin && ($least eq {} || abs($least - $worst) > 0.0001)} {
    error "$delay: worst endpoint slack '$least' ns, the timer's WNS is $worst ns"
  }
  return [list $worst $total $violators $near]
}

set setup [timing_counts max]
set hold  [timing_counts min]

# --------------------------------------------------------------------------
# Electrical rules
# --------------------------------------------------------------------------

set slew_violators        [sta::max_slew_violation_count]
set capacitance_violators [sta::max_capacitance_violation_count]
set fanout_violators      [sta::max_fanout_violation_count]

# Every pin with a transition limit is listed with the limit in force,
# whether the SDC or the Liberty sets it.
set rows_most [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]] + 1}]
with_output_to_variable slew_report {report_check_types -max_slew -max_count $rows_most -digits 4}

set rows       0
set over       0
set limits     {}
set near_nets  [dict create]
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit slew slack status]} {
    incr rows
    if {$status eq "VIOLATED"} {
      incr over
    }
    lappend limits $limit
    if {$slew < $slew_share * $limit} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [set port [get_ports -quiet $name]]] == 1} {
      set net [get_nets -quiet -of_objects $port]
    } else {
      error "slew report names '$name', which is no pin or port"
    }
    if {[llength $net] != 1} {
      error "no net found on $name"
    }
    dict set near_nets [get_full_name $net] 1
  } elseif {$line ne "" && $line ne "max slew" && ![regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
            && ![regexp {^-+$} $line]} {
    error "unparsed line of the slew report: $line"
  }
}
if {$rows == 0 || $rows >= $rows_most} {
  error "slew report lists $rows pins"
}
if {$over != $slew_violators} {
  error "slew report shows $over pins over the limit, the timer counts $slew_violators"
}
set limits [lsort -real -unique $limits]

# --------------------------------------------------------------------------
# Clock gating
# --------------------------------------------------------------------------

# The clock gates are integrated cells, whose enables are timed as setup
# and hold of the cell. A gating check of the timer would mean a clock
# gated by plain logic, which these counts do not cover.
with_output_to_variable gating_report {report_check_types -clock_gating_setup -clock_gating_hold}
set gating_lines [lsearch -all -inline -not -regexp [split $gating_report "\n"] {^(|Group\s+Slack|-+)$}]
if {[lsort -unique $gating_lines] ne [list "No paths found."]} {
  error "clock gating checks found: [join $gating_lines {; }]"
}

# --------------------------------------------------------------------------
# Antennas and detailed-route markers
# --------------------------------------------------------------------------

if {$antennas eq "routes"} {
  set antennas [dict get $routes antennas]
} elseif {$antennas eq "checked"} {
  set antennas [check_antennas]
}
if {$antennas ne "n/a" && ![string is integer -strict $antennas]} {
  error "antenna count is '$antennas'"
}

if {$drc_report eq {}} {
  set drc_markers n/a
} else {
  set drc_report $flow_dir/$drc_report
  set channel    [open $drc_report]
  set drc_markers 0
  set number      0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string match "violation type:*" $line]} {
      incr drc_markers
    } elseif {$line ne "" && ![string is space [string index $line 0]]} {
      close $channel
      error "$drc_report:$number: unparsed line: $line"
    }
  }
  close $channel
}

# --------------------------------------------------------------------------
# Trial global route
# --------------------------------------------------------------------------

# Before routing, the overflow comes from a trial route as the placement
# stage runs it. It takes about a second and is not saved.
if {$stage in {placed clock_tree}} {
  global_route -allow_congestion -verbose
}

# --------------------------------------------------------------------------
# Counts
# --------------------------------------------------------------------------

set counts [list \
  stage                 $stage \
  mode                  $mode \
  corner                $corner \
  database              $database \
  sdc                   $sdc_file \
  clocks                [expr {$tree_built ? "propagated" : "ideal"}] \
  parasitics            $parasitics \
  near_margin           $near_margin \
  slew_share            $slew_share \
  setup_wns             [format %.4f [lindex $setup 0]] \
  setup_tns             [format %.4f [lindex $setup 1]] \
  setup_violators       [lindex $setup 2] \
  setup_near            [lindex $setup 3] \
  hold_wns              [format %.4f [lindex $hold 0]] \
  hold_tns              [format %.4f [lindex $hold 1]] \
  hold_violators        [lindex $hold 2] \
  hold_near             [lindex $hold 3] \
  slew_violators        $slew_violators \
  slew_near_nets        [dict size $near_nets] \
  slew_limit_min        [lindex $limits 0] \
  slew_limit_max        [lindex $limits end] \
  capacitance_violators $capacitance_violators \
  fanout_violators      $fanout_violators \
  gating                none \
  antennas              $antennas \
  drc_markers           $drc_markers \
  drc_report            [expr {$drc_report eq {} ? "n/a" : $drc_report}]]

set channel [open $counts_file.new w]
foreach {key value} $counts {
  puts $channel "$key=$value"
}
close $channel
file rename -force $counts_file.new $counts_file
