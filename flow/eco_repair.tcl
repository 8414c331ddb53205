# ==========================================================================
# eco_repair.tcl
# Slew, load and timing repair of the patched logic
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

load_stage_corners spares 1 1

set block [ord::get_db_block]

# The nets that the patch marked, every net without wires, and every net
# on a cell that is new or has such a net. Spare cells and the scan chains
# stitched through them are found so.
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[changed $net] || [$net getWire] eq "NULL"} {
    dict set changed_nets [$net getName] 1
  }
}
foreach inst [$block getInsts] {
  set nets {}
  set near [changed $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
      if {[$net getWire] eq "NULL"} {
        set near 1
      }
    }
  }
  if {$near} {
    foreach net $nets {
      dict set changed_nets [$net getName] 1
    }
  }
}

# setup and hold slack in each mode and corner, and the worst paths to files
proc report_scenes {stage} {
  foreach scene {slow fast shift_slow shift_fast} {
    puts [format "timing %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $stage $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    report_checks -path_delay max -scenes $scene -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $::flow_dir/${stage}_${scene}_setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $::flow_dir/${stage}_${scene}_hold.rpt
  }
}

# --------------------------------------------------------------------------
# Timing of the patched layout
# --------------------------------------------------------------------------

# Unchanged nets are timed on their extracted wires. The new nets have no
# wires yet, and the old wires of changed nets no longer reach all their
# pins, so these take estimates from the placement instead, by a second
# SPEF that holds only them and is read over the first.
proc changed_nets_spef {source target} {
  set input  [open $source]
  set output [open $target w]
  set names  {}
  set keep   1
  set in_map 0
  set kept   0
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set name [lindex [split $line] 1]
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      regsub -all {\\(.)} $name {\1} name
      set keep [dict exists $::changed_nets $name]
      incr kept $keep
    } elseif {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[string match {\**} $line]} {
      set in_map 0
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input
  close $output
  return $kept
}

remove_fillers
estimate_parasitics -placement -spef_file $flow_dir/eco_repair_estimate.spef
extract_parasitics -ext_model_file $rc_rules -allow_connection_faults
write_spef $flow_dir/eco_repair_before.spef
read_spef $flow_dir/eco_repair_before.spef
set estimated [changed_nets_spef $flow_dir/eco_repair_estimate_slow.spef $flow_dir/eco_repair_changed.spef]
read_spef $flow_dir/eco_repair_changed.spef
file delete {*}[glob -nocomplain $flow_dir/eco_repair_estimate_*.spef]
puts "eco repair: $estimated changed nets take estimated wires"
report_scenes eco_repair_before

# --------------------------------------------------------------------------
# What repair may change
# --------------------------------------------------------------------------

# Repair works on the new cells and the nets that the patch changed.
hold_start_layout $block $changed_nets
puts "eco repair: [dict size $held_masters] cells may change, [llength $held_insts] cells and [llength $held_nets] nets are held"

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold

# Hold buffers add loads, so slew and capacitance are repaired once more.
repair_design -slew_margin $design_margin -cap_margin $design_margin

detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Restore
# --------------------------------------------------------------------------

lassign [release_start_layout $block] added resized moved added_insts
foreach inst $added_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![changed $net]} {
      odb::dbBoolProperty_create $net eco_new 1
    }
  }
}
puts "eco repair: $added cells added, $resized cells resized"
if {$moved > 0} {
  error "$moved held cells moved"
}

global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not connected"
  }
}

write_db      $flow_dir/repaired.odb
write_verilog $flow_dir/repaired.v

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

report_scenes eco_repair
report_check_types -max_slew -max_capacitance -violators
report_design_area
