# ==========================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage grid

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $signal_layers
set_wire_rc -signal -layers {Metal3 Metal2}
set_wire_rc -clock  -layers {Metal5 Metal4}
set_timing_derate -late  1.05
set_timing_derate -early 0.95

# Placement repairs to the limits alone, as the clocks are still ideal. The
# margins and the bar on delay cells apply from the clock tree on. A placed
# netlist repaired with them left the equivalence check without an answer.
set_dont_use $dont_use_cells

# --------------------------------------------------------------------------
# Tie cells
# --------------------------------------------------------------------------

# Synthesis leaves one tie cell for each value, which reaches the reset pins
# of every register without a reset. The timer takes such a constant net as
# having no slew, so repair would string buffers along it unchecked. Each
# load gets a tie cell of its own, which the placer puts beside it, and
# those nets stay as they are.
# Buffers behind a tie, which synthesis leaves on the SRAMs' constant pins,
# go first, so that every constant load meets its own tie.
proc tied_buffers {} {
  set names {}
  foreach tie [get_cells -filter "ref_name =~ $::tie_pattern"] {
    set net [get_nets -of_objects [get_pins -of_objects $tie -filter "direction == output"]]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        lappend names [get_full_name $cell]
      }
    }
  }
  return $names
}
for {set names [tied_buffers]} {$names ne {}} {set names [tied_buffers]} {
  remove_buffers {*}$names
}

foreach tie_port {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  repair_tie_fanout $tie_port
}

# The new ties are named after their loads, so they get names of their own
# that no report can take for those registers.
set tie_nets {}
set index    0
foreach tie [get_cells -filter "ref_name =~ $tie_pattern"] {
  lappend tie_nets {*}[get_nets -of_objects [get_pins -of_objects $tie -filter "direction == output"]]
  [sta::sta_to_db_inst $tie] rename "tie_$index"
  incr index
}
set_dont_touch $tie_nets
puts "ties: [llength $tie_nets] tie nets"

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

set place_density 0.62
global_placement -timing_driven -routability_driven -density $place_density

# The channel regions hold the SRAM-side cells during global placement
# only. They go now, so that ties and buffers that repair adds on SRAM pins
# can be legalized in the channels.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Orders instances along a path over the die in horizontal bands of five
# rows, west to east and back. Such a path goes round the SRAMs, and any
# stretch of it is compact.
proc path_order {insts} {
  set band [expr {round(5 * $::row_height * $::dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc is_buffer {inst} {
  foreach pattern $::buffer_patterns {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A chain never ends on the first stage of a synchronizer, because the scan
# output would then carry an unsynchronized signal. Such a stage takes D
# from an asynchronous input or from a tie, maybe through buffers.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in $::async_inputs}]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [string match $::tie_pattern [[$driver getMaster] getName]]} {
      return 1
    }
    if {![is_buffer $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set flops {}
foreach twin [dict values $scan_twins] {
  foreach cell [get_cells -quiet -filter "ref_name == $twin"] {
    lappend flops [sta::sta_to_db_inst $cell]
  }
}
set flops [path_order $flops]
set count [llength $flops]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  for {set end [expr {[llength $order] - 1}]} {[first_stage [lindex $order $end]]} {incr end -1} {}
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_[$inst getName]"]
    }
    set previous [$q getNet]
  }

  # The scan output is tied low in the RTL. Its tie and buffers go once the
  # port has left them.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net  [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch 0
  }
  $scan_out disconnect
  $scan_out connect $previous
  while {$old_net ne "NULL" && [$old_net getBTermCount] == 0 && [llength [$old_net getITerms]] <= 1} {
    $old_net setDoNotTouch 0
    set input "NULL"
    if {[llength [$old_net getITerms]] == 1} {
      if {![[lindex [$old_net getITerms] 0] isOutputSignal]} {
        break
      }
      set driver [[lindex [$old_net getITerms] 0] getInst]
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
          $input setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net
    set old_net $input
  }
  puts "scan: chain $chain has [llength $order] flops"
}

# --------------------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------------------

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# Each buffer drives up to eight neighbours along the scan path, level by
# level, so the tree stays out of the SRAMs.
proc buffer_tree {net loads pin level} {
  set loads [path_order $loads]
  if {[llength $loads] <= 8} {
    foreach inst $loads {
      [$inst findITerm $pin] connect $net
    }
    return
  }
  set master  [$::db findMaster sg13g2_buf_4]
  set buffers {}
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group  [lrange $loads $first [expr {$first + 7}]]
    set name   "scan_enable_${level}_[expr {$first / 8}]"
    set buffer [odb::dbInst_create $::block $master $name]
    set output [odb::dbNet_create $::block "${name}_net"]
    [$buffer findITerm X] connect $output
    set x 0
    set y 0
    foreach inst $group {
      [$inst findITerm $pin] connect $output
      lassign [$inst getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  buffer_tree $net $buffers A [expr {$level + 1}]
}

# The buffers that placement put on scan_en make way for the tree.
set scan_enable [[$block findBTerm scan_en] getNet]
set nets        [list $scan_enable]
set loads       {}
set buffers     {}
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      lappend loads $inst
      $iterm disconnect
    } elseif {[is_buffer $inst]} {
      lappend buffers $inst
      lappend nets [output_net $inst]
    } else {
      error "scan_en reaches [$inst getName] other than through buffers"
    }
  }
}
foreach inst $buffers {
  set output [output_net $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
buffer_tree $scan_enable $loads SCE 0

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Every port that switches meets a buffer of its own. buffer_ports leaves
# out clock inputs, so the AXI clock gets its buffer ahead of the test
# clock mux by hand. The core clock meets the root buffer of its tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -net s_axi_aclk -buffer_cell $port_buffer -buffer_name axi_clock_port -net_name axi_clock_port

# --------------------------------------------------------------------------
# Antenna diodes at the inputs
# --------------------------------------------------------------------------

# A top-level net into an input ends on a gate of this block, which the
# top's antenna check cannot see in the abstract. Each input net gets a
# diode at its pin, beside the port buffer, so that no such net can charge
# the gate whatever its length.
set diode_master [$db findMaster $antenna_diode]
set core         [$block getCoreArea]
set diodes       0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "input [$bterm getName] has no net"
  }
  set name  [string map {[ _ ] _} "port_diode_[$bterm getName]"]
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "antenna: $diodes diodes at input pins"

# --------------------------------------------------------------------------
# Repair and legalization
# --------------------------------------------------------------------------


estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not connected"
  }
}

if {![check_setup -verbose -unconstrained_endpoints]} {
  error "unconstrained endpoints"
}

# the pin's antenna diode is no load of the tree
set loads  [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]
set fanout [llength [lsearch -all -inline -not [lmap pin $loads {get_property [get_cells -of_objects $pin] ref_name}] $antenna_diode]]
if {$fanout > 8} {
  error "scan_en drives $fanout pins without a buffer tree"
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $flow_dir/place_timing.rpt
report_design_area

write_db      $flow_dir/placed.odb
write_def     $flow_dir/placed.def
write_verilog $flow_dir/placed.v

# congestion of a trial global route, kept out of the saved database
global_route -allow_congestion -verbose -congestion_report_file $flow_dir/place_congestion.rpt
