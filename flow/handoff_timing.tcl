# ==========================================================================
# handoff_timing.tcl
# Port arcs of the block, flat or modelled
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner    $::env(TIMING_CORNER)
set view      $::env(HANDOFF_VIEW)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(HANDOFF_DIR)
set arcs_file $check_dir/arcs_${view}_$corner.txt
set model_lib $::env(HANDOFF_LIB)
set top_sdc   $::env(HANDOFF_SDC)

if {$corner ni {slow fast}} {
  error "TIMING_CORNER is '$corner', not slow or fast"
}
if {$view ni {flat model}} {
  error "HANDOFF_VIEW is '$view', not flat or model"
}

read_liberty [set cell_lib_$corner]
read_liberty [set sram_lib_$corner]

# The flat block is the final database with the parasitics of the views.
# The model stands alone in a wrapper whose ports are the block's own, so
# the top SDC applies to both unchanged.
if {$view eq "flat"} {
  read_db $flow_dir/final.odb
  read_spef $views_dir/$top.spef
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $views_dir/$top.lef
  read_liberty $model_lib
  read_verilog $check_dir/wrapper.v
  link_design handoff_wrapper
}

read_sdc $top_sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Port slacks under the top SDC
# --------------------------------------------------------------------------

if {$view eq "flat"} {
  set channel [open $check_dir/port_slack_$corner.txt w]
  foreach object [concat [all_inputs] [all_outputs]] {
    puts $channel [format "%-22s %12s %12s" [get_full_name $object] \
      [get_property $object slack_max] [get_property $object slack_min]]
  }
  close $channel
}

# --------------------------------------------------------------------------
# Arcs
# --------------------------------------------------------------------------

# The uncertainty is the top's margin and no part of an arc, so it is
# taken out of both views alike.
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold  0.0 [all_clocks]

# Each figure counts from the clock at the block's clock pin: a setup or
# hold time at an input, a clock-to-output time at an output. A setup path
# is captured by the first edge of its end clock after the launch, which
# holds for every pair of clocks here, since axi_clk is core_clk halved.
proc clock_arrival {clock side} {
  set source [get_property $clock sources]
  return [get_property $source arrival_${side}_rise]
}

proc path_figure {path kind} {
  set start_clock [get_property $path startpoint_clock]
  set end_clock   [get_property $path endpoint_clock]
  if {$start_clock eq "" || $end_clock eq ""} {
    error "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]: no clock"
  }
  # Point arrivals count from the launching edge, the path's from zero.
  set points   [get_property $path points]
  set first    [get_property [lindex $points 0] arrival]
  set last     [get_property [lindex $points end] arrival]
  set launch   [expr {[get_property $path arrival] - $last}]
  set required [get_property $path required]
  set period   [get_property $end_clock period]
  set cycles   [expr {floor($launch / $period + 1e-6)}]
  switch $kind {
    setup {
      set capture [expr {($cycles + 1) * $period}]
      return [expr {($last - $first) - ($required - $capture - [clock_arrival $end_clock min])}]
    }
    hold {
      set capture [expr {$cycles * $period}]
      return [expr {($required - $capture - [clock_arrival $end_clock max]) - ($last - $first)}]
    }
    late {
      return [expr {$last - [clock_arrival $start_clock max]}]
    }
    early {
      return [expr {$last - [clock_arrival $start_clock min]}]
    }
  }
}

# worst figure over the paths through a port, or - where none is timed
proc port_figure {port kind} {
  set side [expr {$kind in {setup late} ? "max" : "min"}]
  set from [expr {$kind in {setup hold} ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_property $path slack] eq "INF"} {
      continue
    }
    set figure [path_figure $path $kind]
    set larger [expr {$kind in {setup hold late}}]
    if {$worst eq "" || ($larger && $figure > $worst) || (!$larger && $figure < $worst)} {
      set worst $figure
    }
  }
  if {$worst eq ""} {
    return -
  }
  return [format %.4f $worst]
}

set groups {
  branch_inputs     {setup hold}
  equalized_outputs {late early}
  axi_inputs        {setup hold}
  axi_outputs       {late early}
  scan_inputs       {setup hold}
  scan_outputs      {late early}
}

set channel [open $arcs_file w]
dict for {group kinds} $groups {
  if {![info exists ::$group]} {
    error "the top SDC sets no $group"
  }
  foreach port [set ::$group] {
    foreach kind $kinds {
      puts $channel [format "%-18s %-22s %-6s %s" $group [get_full_name $port] $kind [port_figure $port $kind]]
    }
  }
}
close $channel
puts "handoff timing $view $corner: wrote $arcs_file"
