# ==========================================================================
# eco_route.tcl
# Decaps, reroute, repair on the routed wires and fill
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set start_time [clock seconds]

load_stage_corners repaired 1 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# setup and hold slack in each mode and corner
proc report_modes {stage} {
  report_corners $stage
  foreach scene {shift_slow shift_fast} {
    puts [format "timing %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $stage $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $::flow_dir/${stage}_${scene}_hold.rpt
  }
}

# Names are compared without escapes, which the DEF adds and the
# database keeps for some names only.
proc plain {name} {
  string map {\\ {}} $name
}

# --------------------------------------------------------------------------
# Pins of every net in the released layout
# --------------------------------------------------------------------------

# The released database cannot be opened beside this one, so its DEF is
# read. Each net gets the instance pins on it, and where they stand, in
# the form that net_pins gives below.
proc released_pins {def} {
  array set orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90}
  set places  [dict create]
  set pins    [dict create]
  set section ""
  set pending ""
  set handle  [open $def]
  while {[gets $handle line] >= 0} {
    if {$section eq "nets"} {
      if {$pending eq ""} {
        if {[string match "END NETS*" $line]} {
          set section ""
        }
        if {![string match "    - *" $line]} {
          continue
        }
      }
      append pending " " [string trim $line]
      if {![regexp { \+ |;$} $pending]} {
        continue
      }
      set name    [plain [lindex [split [string trim $pending] " "] 1]]
      set entries {}
      foreach {- inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $pending] {
        if {$inst ne "PIN"} {
          set inst [plain $inst]
          lappend entries [list $inst $pin {*}[dict get $places $inst]]
        }
      }
      dict set pins $name [lsort $entries]
      set pending ""
    } elseif {[string match "COMPONENTS *" $line]} {
      set section components
    } elseif {[string match "NETS *" $line]} {
      set section nets
    } elseif {[string match "END COMPONENTS*" $line]} {
      set section ""
    } elseif {$section eq "components"
              && [regexp {^ *- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
      dict set places [plain $name] [list $master $orients($orient) $x $y]
    }
  }
  close $handle
  if {[dict size $pins] == 0} {
    error "no nets read from $def"
  }
  return $pins
}

proc net_pins {net} {
  set entries {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend entries [list [plain [$inst getName]] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getOrient] {*}[$inst getLocation]]
  }
  return [lsort $entries]
}

set released [released_pins "[file rootname $::env(ECO_START)].def"]
puts "eco: [dict size $released] nets in the released layout"

# --------------------------------------------------------------------------
# Wires of changed nets
# --------------------------------------------------------------------------

dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

remove_fillers
global_route -start_incremental

# The wires of every net whose pins were added, removed, moved or resized
# since the release are destroyed, and the incremental global route gives
# them new guides. Other wires stay as the router left them.
set changed 0
set kept    0
set rewired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain [$net getName]]
  if {[dict exists $released $name] && [dict get $released $name] eq [net_pins $net]} {
    incr kept
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rewired $net
  incr changed
}
puts "eco: $changed nets changed since the release, $kept kept"

# --------------------------------------------------------------------------
# Decaps
# --------------------------------------------------------------------------

# Decap cells carry Metal1 inside the cell, where the released wires may
# run over what were fill cells. No decap is put within the Metal1 spacing
# of such a wire, and the site is left to the fill cells. The rerouted
# nets come after the decaps and route round them.
place_decaps $rewired ECO_DECAP_

proc remove_decaps {} {
  set removed 0
  foreach inst [$::block getInsts] {
    if {[string match ECO_DECAP_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# --------------------------------------------------------------------------
# Global and detailed route
# --------------------------------------------------------------------------

proc route_changed {} {
  lassign [route_incremental] antennas repairs
  puts "antennas after the reroute: $antennas"
  if {$antennas > 0} {
    error "$antennas antenna violations after $repairs repairs"
  }

  set handle [open $::flow_dir/eco_drc.rpt]
  puts "eco: [regexp -all {violation type} [read $handle]] routing violations left"
  close $handle
}

route_changed

# --------------------------------------------------------------------------
# Repair on the routed wires
# --------------------------------------------------------------------------

# The repair stage timed the new wires from the placement, which reads a
# long net short. Slew, capacitance, setup and hold are repaired once more
# on the extracted wires, on what the ECO changed alone: the new cells may
# be resized and moved, the changed nets buffered, and every other cell and
# net is held, with every other cell locked. Clock nets stay as they are.
set changed_nets [dict create]
foreach net $rewired {
  dict set changed_nets [$net getName] 1
}
foreach net [$block getNets] {
  if {[changed $net]} {
    dict set changed_nets [$net getName] 1
  }
}

read_extraction eco_route_before
report_modes eco_route_before

# The decaps give their sites back to the new buffers and come again after.
puts "eco: [remove_decaps] decaps removed"

hold_start_layout $block $changed_nets
set pins {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins [$net getName] [net_pins $net]
}
puts "eco: [dict size $held_masters] cells may change, [llength $held_insts] cells and [llength $held_nets] nets are held"

global_route -start_incremental

# A net of the start layout can also cross the slew or load margin, as the
# new wires beside it add coupling to its capacitance. Slew and load repair
# therefore sees every net but the clock's, while the cells of the start
# layout keep their sizes. Timing repair sees the changed nets alone.
set opened {}
foreach net $held_nets {
  if {[$net getSigType] ne "CLOCK"} {
    $net setDoNotTouch 0
    lappend opened $net
  }
}
repair_design -slew_margin $design_margin -cap_margin $design_margin
foreach net $opened {
  $net setDoNotTouch 1
}

repair_timing -setup -setup_margin $setup_margin
repair_hold
repair_design -slew_margin $design_margin -cap_margin $design_margin

detailed_placement
check_placement -verbose

lassign [release_start_layout $block] added resized moved
puts "eco: repair on the routed wires added $added cells and resized $resized"
if {$moved > 0} {
  error "$moved held cells moved"
}

# Only the nets whose pins the repair changed are routed again.
set repaired {}
set start_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $pins [$net getName]] && [dict get $pins [$net getName]] eq [net_pins $net]} {
    continue
  }
  if {[dict exists $pins [$net getName]] && ![dict exists $changed_nets [$net getName]]} {
    puts "eco: net [$net getName] of the start layout repaired"
    incr start_nets
  }
  if {![changed $net]} {
    odb::dbBoolProperty_create $net eco_new 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend repaired $net
}
puts "eco: [llength $repaired] nets changed by the repair, $start_nets of them unchanged before"

place_decaps $repaired ECO_DECAP_
route_changed

# every net of two pins or more has wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {$unrouted ne {}} {
  error "[llength $unrouted] nets without wire: [lrange $unrouted 0 9]"
}

# --------------------------------------------------------------------------
# Fill and supplies
# --------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not connected"
  }
}

write_db $flow_dir/eco.odb

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

read_extraction eco
report_modes eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/eco_limits.rpt
puts "eco: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and\
  [sta::max_fanout_violation_count] fanout violations"
foreach corner {slow fast} {
  report_clock_latency -clocks {core_clk axi_clk} -scenes $corner -digits 3
}

# slowest register clock pins, and the longest nets that the ECO changed
set clock_slews {}
foreach pin [all_registers -clock_pins] {
  lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $clock_slews] 0 4] {
  puts [format "eco: clock pin %-56s slew %.3f ns" [lindex $entry 1] [lindex $entry 0]]
}
set lengths {}
foreach net [$block getNets] {
  if {[changed $net] && [$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
    lappend lengths [list [[$net getWire] getLength] $net]
  }
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $lengths] 0 9] {
  lassign $entry length net
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin ne ""} {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
  }
  puts [format "eco: changed net %-48s %7.1f um, %2d pins, worst slew %.3f ns" [$net getName] \
    [expr {$length / double($dbu)}] [llength [$net getITerms]] $slew]
}

report_design_area
puts "eco: route stage took [expr {[clock seconds] - $start_time}] s"
