# ==========================================================================
# eco_logic.tcl
# Functional patch on the routed database
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $::env(ECO_START)
source $::env(ECO_PATCH)

set db    [ord::get_db]
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Netlist helpers
# --------------------------------------------------------------------------

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  foreach pattern $::buffer_patterns {
    if {[string match $pattern [master_of $inst]] && ![string match sg13g2_inv_* [master_of $inst]]} {
      return 1
    }
  }
  return 0
}

proc is_diode {inst} {
  return [expr {[master_of $inst] eq $::antenna_diode}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "the database has no cell $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([master_of $inst]) has no pin $pin"
  }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Names with brackets are kept escaped, as the netlist reader keeps them.
proc escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block [escaped $name]]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

set is_added {}
proc new_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $::block $master [escaped $name]]
  if {$inst eq "NULL"} {
    error "cell $name exists already"
  }
  lappend ::added $inst
  dict set ::is_added [$inst getName] 1
  return $inst
}

# --------------------------------------------------------------------------
# Start
# --------------------------------------------------------------------------

remove_fillers

# Cells that drive nothing before the patch (such as spare logic) are
# never swept.
proc unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([loads_of $net] ne {} || [$net getBTermCount] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set idle   {}
set places {}
foreach inst [$block getInsts] {
  if {[unloaded $inst]} {
    dict set idle [$inst getName] 1
  }
  dict set places [$inst getName] [$inst getLocation]
}
set start_cells [llength [$block getInsts]]
set added       {}
set touched     {}

# --------------------------------------------------------------------------
# Registers renamed by synthesis
# --------------------------------------------------------------------------

foreach pair $patch_renamed {
  lassign $pair old_name new_name
  set inst  [find_inst $old_name]
  set place [dict get $places [$inst getName]]
  $inst rename [escaped $new_name]
  dict set places [$inst getName] $place
}

# --------------------------------------------------------------------------
# New cells, nets and registers
# --------------------------------------------------------------------------

foreach cell $patch_cells {
  new_inst {*}[lreverse $cell]
}
foreach name $patch_nets {
  new_net $name
}

set new_registers {}
foreach register $patch_registers {
  lassign $register name master clock pins outputs
  set inst [new_inst $master $name]
  foreach output $outputs {
    lassign $output pin net_name
    set net [$block findNet $net_name]
    [find_iterm $inst $pin] connect $net
    if {$pin eq "GCLK"} {
      $net setSigType CLOCK
    }
  }
  lappend new_registers $inst
}

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

# Each constant load gets a tie cell of its own, as in placement.
set tie_count 0
set tie_nets  {}
proc tie_net {value} {
  set name "${::patch_prefix}tie_$::tie_count"
  incr ::tie_count
  if {$value} {
    set inst [new_inst sg13g2_tiehi $name]
    set pin L_HI
  } else {
    set inst [new_inst sg13g2_tielo $name]
    set pin L_LO
  }
  set net [new_net "${name}_net"]
  [find_iterm $inst $pin] connect $net
  lappend ::tie_nets $net
  return $net
}

# A port's logic starts behind its port buffer.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $name"
  }
  foreach iterm [loads_of [$bterm getNet]] {
    if {[is_buffer [$iterm getInst]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  error "port $name has no port buffer"
}

proc cell_net {name pin} {
  set iterm [find_iterm [find_inst $name] $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net [string map {[ _ ] _} "${::patch_prefix}${name}_$pin"]]
    $iterm connect $net
  }
  return $net
}

proc source_net {source} {
  lassign $source kind first second
  switch -- $kind {
    net {
      set net [$::block findNet $first]
    }
    old {
      set net [$::block findNet $first]
      if {$net eq "NULL" || [driver_of $net] eq "NULL"} {
        error "the database has no driven net $first"
      }
    }
    cell {
      set net [cell_net $first $second]
    }
    port {
      set net [port_net $first]
    }
    constant {
      set net [tie_net $first]
    }
    default {
      error "unknown source $source"
    }
  }
  if {$net eq "NULL"} {
    error "no net for $source"
  }
  return $net
}

# Connects a pin of a new cell. Pins on nets of the start layout are noted,
# as such a net may already drive its fanout.
set shared_pins {}
proc connect_source {iterm source} {
  $iterm connect [source_net $source]
  if {[lindex $source 0] in {old cell port}} {
    lappend ::shared_pins $iterm
  }
}

# Moves a pin to another net and notes both nets.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# --------------------------------------------------------------------------
# Pins of the new cells
# --------------------------------------------------------------------------

foreach pin $patch_pins {
  lassign $pin name pin_name source
  connect_source [find_iterm [find_inst $name] $pin_name] $source
}

# A new clock gate's scan enable waits for the nearest leaf of the scan
# enable tree, like those of the new registers.
foreach register $patch_registers {
  lassign $register name master clock pins outputs
  set inst [find_inst $name]
  foreach pin $pins {
    lassign $pin pin_name source
    if {$pin_name eq "SCE" && $source eq {port scan_en}} {
      continue
    }
    connect_source [find_iterm $inst $pin_name] $source
  }
}

# --------------------------------------------------------------------------
# Endpoints
# --------------------------------------------------------------------------

# An output port keeps its buffer chain (port buffer, hold buffers), and the
# first buffer of the chain takes the new logic.
proc port_input {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $name"
  }
  set driver [driver_of [$bterm getNet]]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    error "output $name has no port buffer"
  }
  while 1 {
    set input [find_iterm [$driver getInst] A]
    set previous [driver_of [$input getNet]]
    if {$previous eq "NULL" || ![is_buffer [$previous getInst]] || [llength [loads_of [$input getNet]]] > 1} {
      return $input
    }
    set driver $previous
  }
}

set endpoints 0
foreach endpoint $patch_endpoints {
  lassign $endpoint target source
  lassign $target kind first second
  if {$kind eq "port"} {
    set iterm [port_input $first]
  } else {
    set iterm [find_iterm [find_inst $first] $second]
  }
  reconnect $iterm [source_net $source]
  if {[lindex $source 0] in {old cell port}} {
    lappend shared_pins $iterm
  }
  incr endpoints
}

# --------------------------------------------------------------------------
# Removed registers
# --------------------------------------------------------------------------

# A pin on the scan path only: a scan input, or a buffer or delay cell whose
# loads are all on the scan path, up to a scan output.
proc scan_path_only {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  if {![is_buffer $inst]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        return 0
      }
    }
    foreach load [loads_of $net] {
      if {![scan_path_only $load]} {
        return 0
      }
    }
  }
  return 1
}

# The chain is closed round each removed register: what its output fed on
# the scan path takes its scan input instead.
set removed_registers 0
foreach name $patch_removed {
  set inst [find_inst $name]
  if {[$inst findITerm SCD] ne "NULL"} {
    set scan_in [[find_iterm $inst SCD] getNet]
    set output  [[find_iterm $inst Q] getNet]
    foreach iterm [loads_of $output] {
      if {[scan_path_only $iterm]} {
        reconnect $iterm $scan_in
      }
    }
    foreach bterm [$output getBTerms] {
      error "$name drives port [$bterm getName] directly"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
      $net setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
  incr removed_registers
}

# --------------------------------------------------------------------------
# Sweep
# --------------------------------------------------------------------------

# Logic left without loads goes, back along its inputs. Registers, clock
# gates, SRAMs and the clock tree stay, as do ties that still serve and
# cells that drove nothing before the patch.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [dict exists $::idle [$inst getName]]
      || [dict exists $::is_added [$inst getName]]} {
    return 0
  }
  if {[$inst findITerm CLK] ne "NULL" || [string match $::sram_pattern [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [unloaded $inst]
}

proc drop_net {net} {
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} {
      odb::dbInst_destroy [$iterm getInst]
      incr ::diodes_removed
    }
  }
  if {[llength [$net getITerms]] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  }
}

set swept          0
set diodes_removed 0
set queue          [dict keys $touched]
while {$queue ne {}} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [loads_of $net] ne {} || [$net getBTermCount] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    drop_net $net
    continue
  }
  set inst [$driver getInst]
  if {![sweepable $inst]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    } else {
      lappend inputs [$pin_net getName]
    }
  }
  foreach output $outputs {
    $output setDoNotTouch 0
  }
  odb::dbInst_destroy $inst
  incr swept
  foreach output $outputs {
    drop_net $output
  }
  lappend queue {*}$inputs
}

# --------------------------------------------------------------------------
# Checks of the netlist
# --------------------------------------------------------------------------

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[driver_of $net] eq "NULL" && [$net getBTermCount] == 0} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$floating ne {}} {
  error "[llength $floating] input pins without a driver, such as [lrange $floating 0 4]"
}

# --------------------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------------------

# Each new cell starts at the mean of the cells it shares a net with, the
# placed ones fixed and the new ones moving, for a few rounds. Supply,
# clock and scan enable nets and ties take no part.
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    if {[llength [$net getITerms]] > 32 || [[$iterm getMTerm] getName] eq "SCE"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && ![string match $::tie_pattern [master_of $other_inst]]} {
        lappend result $other_inst
      }
    }
  }
  return $result
}

# Ties follow their loads later on.
set new_cells [lmap inst $added {
  if {[string match $tie_pattern [master_of $inst]]} {
    continue
  }
  set inst
}]
set core [$block getCoreArea]
set mean_x [expr {([$core xMin] + [$core xMax]) / 2}]
set mean_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $new_cells {
  set position($inst) [list $mean_x $mean_y]
  set links($inst) [neighbours $inst]
}
foreach inst $new_cells {
  dict set is_new $inst 1
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach other $links($inst) {
      if {[dict exists $is_new $other]} {
        if {$round == 0} {
          continue
        }
        lassign $position($other) other_x other_y
      } else {
        lassign [center $other] other_x other_y
      }
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
    if {$count > 0} {
      set position($inst) [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $new_cells {
  lassign $position($inst) x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], round($x)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], round($y)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Ties sit by their loads.
proc place_ties {} {
  foreach inst $::added {
    if {[$inst getPlacementStatus] ne "NONE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set load [lindex [loads_of [$iterm getNet]] 0]
        $inst setLocation {*}[[$load getInst] getLocation]
        $inst setPlacementStatus PLACED
      }
    }
  }
}
place_ties

# Every cell of the start layout is locked, so that only new cells move.
# Global placement spreads the new cells among the locked ones from where
# they stand. Its target density sits above the 0.62 of the start layout,
# which pushed them further from their logic.
set status {}
foreach inst [$block getInsts] {
  if {![dict exists $is_added [$inst getName]]} {
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ne "NONE"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
global_placement -incremental -density 0.8

# Scan inputs that the new netlist leaves open (those of the scan twins)
# are tied low until the chains are stitched.
foreach register $patch_registers {
  set scan_in [[find_inst [lindex $register 0]] findITerm SCD]
  if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
    $scan_in connect [tie_net 0]
  }
}
place_ties

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------

set start_x {}
foreach inst $added {
  dict set start_x $inst [center $inst]
}

detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Clock and scan pins of new registers
# --------------------------------------------------------------------------

# Leaf nets of a clock: below the root net, through the tree's buffers, the
# nets that reach register clock pins. Clock gates and muxes end a branch.
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc clock_root {clock} {
  lassign $clock kind first second
  if {$kind eq "port"} {
    return [[$::block findBTerm $first] getNet]
  }
  return [cell_net $first $second]
}

proc distance {inst net} {
  lassign [center $inst] x y
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 1e12
  }
  lassign [center [$driver getInst]] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

proc has_room {net} {
  return [expr {[llength [loads_of $net]] < $::clock_fanout}]
}

# A pin joins the nearest leaf net of its tree that lies within reach and is
# under the fanout limit. Pins that find none are grouped, eight at most,
# round the pin with the most others within reach, and each group gets a
# buffer of its own amid its pins. A pin left over joins such a group that
# has room within half as far again.
#
# A clock group hangs below a net of the start tree through a chain of new
# buffers as long as the tree's own below that net, so that its registers
# sit at the depth of their neighbours. The chain runs straight from the
# net's nearest pin to the group, one buffer at the end of each equal part,
# the last amid the group. Of the nearest such nets and two buffer sizes,
# the pair is taken whose estimated arrival at the group comes closest to
# the mean of the start registers of that clock. A net whose own registers
# the new load would delay by more than 10 ps pays twice that excess, and
# each buffer of the chain costs 5 ps, so that a shorter chain wins a tie.
# A scan enable group takes the input net of the nearest leaf buffer with
# room, and failing that hangs below a leaf with room, as does a clock
# group that finds no such net.
set leaf_reach   [expr {50 * [$block getDbUnitsPerMicron]}]
set group_reach  [expr {100 * [$block getDbUnitsPerMicron]}]
set tree_cells   {}
set tree_buffers 0
set over_limit   0

proc pin_gap {first second} {
  lassign [center [$first getInst]] first_x first_y
  lassign [center [$second getInst]] second_x second_y
  return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

# the leaf's buffer, or the second strongest clock buffer where the leaf's
# is weaker
proc group_master {leaf_master} {
  set floor [lindex $::clock_cells end-1]
  set index [lsearch -exact $::clock_cells $leaf_master]
  if {$index < 0 || $index < [lsearch -exact $::clock_cells $floor]} {
    return $floor
  }
  return $leaf_master
}

# --------------------------------------------------------------------------
# Clock branches of new registers
# --------------------------------------------------------------------------

# Arrivals are estimated from placement, with the clocks propagated
# through the start tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers
source $rc_estimates

set branch_reach   [expr {250 * [$block getDbUnitsPerMicron]}]
set branch_depth   3
set branch_choices 10
set branch_cells   {sg13g2_buf_4 sg13g2_buf_8}
set clock_means    {}

proc arrival {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# mean arrival at the clock pins of the start registers of a clock
proc clock_mean {clock} {
  if {![dict exists $::clock_means $clock]} {
    set sum   0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
      set clocks [lmap entry [get_property $pin clocks] {get_name $entry}]
      set iterm  [sta::sta_to_db_pin $pin]
      if {$clocks ne [list $clock] || $iterm eq "NULL" || [dict exists $::is_added [[$iterm getInst] getName]]} {
        continue
      }
      set sum [expr {$sum + [arrival $iterm]}]
      incr count
    }
    if {$count == 0} {
      error "clock $clock reaches no register of the start layout"
    }
    dict set ::clock_means $clock [expr {$sum / $count}]
  }
  return [dict get $::clock_means $clock]
}

# Nets of the start tree below a root, each with the number of tree buffers
# between it and the nearest register clock pin below it.
proc tree_depths {root} {
  set depths {}
  set order  [list $root]
  for {set index 0} {$index < [llength $order]} {incr index} {
    foreach iterm [loads_of [lindex $order $index]] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && ![dict exists $::is_added [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend order [$output getNet]
          }
        }
      }
    }
  }
  foreach net [lreverse $order] {
    set depth Inf
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [dict exists $depths $output]} {
          set depth [expr {min($depth, 1 + [dict get $depths $output])}]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
        set depth 0
      }
    }
    dict set depths $net $depth
  }
  return $depths
}

proc nearest_pin {net x y} {
  set best     {}
  set distance Inf
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] pin_x pin_y
    set here [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$here < $distance} {
      set best     [list $pin_x $pin_y]
      set distance $here
    }
  }
  return [list $distance {*}$best]
}

# A chain of buffers from a net to the pins of a group, each buffer on the
# straight line from start to end. Returns the cells and nets it made.
proc chain {master_name input length start_x start_y end_x end_y iterms} {
  set cells {}
  set nets  {}
  set master [$::db findMaster $master_name]
  for {set step 1} {$step <= $length} {incr step} {
    set name   "${::patch_prefix}branch_[llength $cells]"
    set buffer [odb::dbInst_create $::block $master $name]
    set output [odb::dbNet_create $::block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set x [expr {round($start_x + ($end_x - $start_x) * $step / double($length))}]
    set y [expr {round($start_y + ($end_y - $start_y) * $step / double($length))}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend cells $buffer
    lappend nets $output
    set input $output
  }
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $input
  }
  return [list $cells $nets]
}

proc unchain {made iterms} {
  lassign $made cells nets
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# The chosen tap net and chain length for a group around x and y, or an
# empty list where no tree net within reach has room.
proc branch_tap {iterms x y} {
  set choices {}
  dict for {net depth} $::tap_depths {
    if {$depth < 1 || $depth > $::branch_depth || ![has_room $net]} {
      continue
    }
    lassign [nearest_pin $net $x $y] distance pin_x pin_y
    if {$distance <= $depth * $::branch_reach} {
      lappend choices [list $distance $net $depth $pin_x $pin_y]
    }
  }
  if {$choices eq {}} {
    return {}
  }
  set saved {}
  foreach iterm $iterms {
    lappend saved [$iterm getNet]
  }

  set best      {}
  set best_cost Inf
  foreach choice [lrange [lsort -real -index 0 $choices] 0 [expr {$::branch_choices - 1}]] {
    lassign $choice distance net depth pin_x pin_y
    set others [loads_of $net]
    estimate_parasitics -placement
    set before [lmap iterm $others {arrival $iterm}]
    foreach master $::branch_cells {
      set made [chain $master $net $depth $pin_x $pin_y $x $y $iterms]
      estimate_parasitics -placement
      set clock [get_name [lindex [get_property [sta::db_to_sta_pin [lindex $iterms 0]] clocks] 0]]
      set group [lmap iterm $iterms {arrival $iterm}]
      set late  [tcl::mathfunc::max {*}$group]
      set early [tcl::mathfunc::min {*}$group]
      set shift 0.0
      foreach iterm $others time $before {
        set shift [expr {max($shift, [arrival $iterm] - $time)}]
      }
      unchain $made $iterms
      set mean [clock_mean $clock]
      set cost [expr {max(abs($late - $mean), abs($early - $mean)) + 2 * max(0.0, $shift - 0.01) + 0.005 * $depth}]
      set dbu  [$::block getDbUnitsPerMicron]
      puts [format "logic: group of %d at %7.1f %7.1f, %-34s depth %d at %6.1f um, %-13s %.3f to %.3f ns (mean %.3f), tree %+.3f ns" \
        [llength $iterms] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$net getName] $depth \
        [expr {$distance / double($dbu)}] $master $early $late $mean $shift]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best      [list $net $depth $pin_x $pin_y $master]
      }
    }
  }
  foreach iterm $iterms net $saved {
    if {$net ne "NULL"} {
      $iterm connect $net
    }
  }
  return $best
}

proc connect_leaves {iterms leaves clock} {
  set orphans {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set best "NULL"
    set best_distance $::leaf_reach
    foreach net $leaves {
      set length [distance $inst $net]
      if {$length <= $best_distance && [has_room $net]} {
        set best $net
        set best_distance $length
      }
    }
    if {$best ne "NULL"} {
      reconnect $iterm $best
    } else {
      lappend orphans $iterm
    }
  }

  set made {}
  while {$orphans ne {}} {
    set rest {}
    foreach iterm $orphans {
      set best "NULL"
      set best_distance [expr {1.5 * $::group_reach}]
      foreach net $made {
        set length [distance [$iterm getInst] $net]
        if {$length <= $best_distance && [has_room $net]} {
          set best $net
          set best_distance $length
        }
      }
      if {$best ne "NULL"} {
        reconnect $iterm $best
      } else {
        lappend rest $iterm
      }
    }
    set orphans $rest
    if {$orphans eq {}} {
      break
    }

    set seed  [lindex $orphans 0]
    set most  0
    foreach iterm $orphans {
      set count 0
      foreach other $orphans {
        if {[pin_gap $iterm $other] <= $::group_reach} {
          incr count
        }
      }
      if {$count > $most} {
        set seed $iterm
        set most $count
      }
    }
    set group {}
    set rest  {}
    foreach entry [lsort -real -index 0 [lmap iterm $orphans {list [pin_gap $seed $iterm] $iterm}]] {
      lassign $entry length iterm
      if {$length <= $::group_reach && [llength $group] < $::clock_fanout} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set orphans $rest

    set x 0
    set y 0
    foreach iterm $group {
      lassign [center [$iterm getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]

    if {$clock} {
      set tap [branch_tap $group $x $y]
      if {$tap ne {}} {
        lassign $tap input depth start_x start_y master
        puts "logic: group of [llength $group] takes $depth $master below [$input getName]"
        for {set step 1} {$step <= $depth} {incr step} {
          set input [tree_buffer $master $input \
            [expr {round($start_x + ($x - $start_x) * $step / double($depth))}] \
            [expr {round($start_y + ($y - $start_y) * $step / double($depth))}]]
        }
        foreach iterm $group {
          reconnect $iterm $input
        }
        lappend made $input
        continue
      }
    }

    set by_distance [lsort -real -index 0 [lmap net $leaves {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [center [$driver getInst]] other_x other_y
      list [expr {abs($x - $other_x) + abs($y - $other_y)}] $net
    }]]
    set input  "NULL"
    set master "NULL"
    foreach entry $by_distance {
      set driver [[driver_of [lindex $entry 1]] getInst]
      if {![is_buffer $driver]} {
        continue
      }
      set parent [[find_iterm $driver A] getNet]
      if {[has_room $parent]} {
        set input  $parent
        set master [master_of $driver]
        break
      }
    }
    if {$input eq "NULL"} {
      foreach entry $by_distance {
        if {[has_room [lindex $entry 1]]} {
          set input  [lindex $entry 1]
          set master [lindex $::clock_cells end-1]
          break
        }
      }
    }
    if {$clock} {
      set master [group_master $master]
    }
    if {$input eq "NULL"} {
      set net [lindex $by_distance 0 1]
      foreach iterm $group {
        reconnect $iterm $net
      }
      incr ::over_limit [llength $group]
      continue
    }

    set output [tree_buffer $master $input $x $y]
    foreach iterm $group {
      reconnect $iterm $output
    }
    lappend made $output
  }
}

# a new buffer of the tree centred on x and y, and its output net
proc tree_buffer {master input x y} {
  set name   "${::patch_prefix}tree_$::tree_buffers"
  set buffer [new_inst $master $name]
  set output [new_net "${name}_net"]
  $output setSigType [$input getSigType]
  [find_iterm $buffer A] connect $input
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  dict set ::start_x $buffer [center $buffer]
  lappend ::tree_cells $buffer
  incr ::tree_buffers
  return $output
}

# A pin on a net that drives more than the fanout limit moves to the
# nearest net with room in the buffer tree below it, where a load of the
# start layout would sit.
proc buffered_nets {root} {
  if {![dict exists $::trees [$root getName]]} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [loads_of [lindex $nets $index]] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [master_of $inst]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    dict set ::trees [$root getName] $nets
  }
  return [dict get $::trees [$root getName]]
}

set trees        {}
set spread_loads 0
foreach iterm $shared_pins {
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK" || [llength [loads_of $net]] <= $clock_fanout} {
    continue
  }
  set inst [$iterm getInst]
  set best $net
  set best_distance 1e18
  foreach candidate [buffered_nets $net] {
    set length [distance $inst $candidate]
    if {$length < $best_distance && [has_room $candidate]} {
      set best $candidate
      set best_distance $length
    }
  }
  if {$best ne $net} {
    reconnect $iterm $best
    incr spread_loads
  }
}

set scan_enable_nets {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match scan_enable_* [[$driver getInst] getName]]} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCE" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
        lappend scan_enable_nets $net
        break
      }
    }
  }
}
if {$new_registers ne {} && $scan_enable_nets eq {}} {
  error "no leaf of the scan enable tree"
}

# Clock pins wait by clock, scan enables all together. Leaves are chosen
# from the legal places of the new registers, because legalization moves
# some of them by a hundred microns or more.
set clock_pins  {}
set enable_pins {}
foreach register $patch_registers {
  lassign $register name master clock
  set inst [find_inst $name]
  dict lappend clock_pins $clock [find_iterm $inst CLK]
  set scan_enable [$inst findITerm SCE]
  if {$scan_enable ne "NULL" && [$scan_enable getNet] eq "NULL"} {
    lappend enable_pins $scan_enable
  }
}
foreach move $patch_clocks {
  lassign $move name pin clock
  dict lappend clock_pins $clock [find_iterm [find_inst $name] $pin]
}

dict for {clock iterms} $clock_pins {
  set tap_depths [tree_depths [clock_root $clock]]
  set leaves [clock_leaves [clock_root $clock]]
  if {$leaves eq {}} {
    set leaves [list [clock_root $clock]]
  }
  connect_leaves $iterms $leaves 1
}
connect_leaves $enable_pins $scan_enable_nets 0

# --------------------------------------------------------------------------
# Legalization of the tree buffers
# --------------------------------------------------------------------------

# Every other cell is locked while the new clock and scan enable buffers
# are legalized, so that no register leaves the place from which its leaf
# was chosen.
foreach inst $added {
  if {$inst ni $tree_cells} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose
foreach inst $added {
  $inst setPlacementStatus PLACED
}

dict for {inst value} $status {
  $inst setPlacementStatus $value
}

set moved_total 0
set moved_worst 0
dict for {inst start} $start_x {
  lassign $start x y
  lassign [center $inst] new_x new_y
  set length [expr {abs($new_x - $x) + abs($new_y - $y)}]
  set moved_total [expr {$moved_total + $length}]
  set moved_worst [expr {max($moved_worst, $length)}]
}

# New cells and the nets whose pins changed carry the property eco_new, by
# which later stages find what the patch touched.
proc mark {object} {
  if {[odb::dbBoolProperty_find $object eco_new] eq "NULL"} {
    odb::dbBoolProperty_create $object eco_new 1
  }
}
foreach inst $added {
  mark $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      mark $net
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    mark $net
  }
}

# As in placement, repair leaves tie nets alone.
foreach net $tie_nets {
  $net setDoNotTouch 1
}

set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
    incr moved_cells
  }
}
if {$moved_cells > 0} {
  error "$moved_cells cells of the start layout moved"
}

global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not connected"
  }
}

# --------------------------------------------------------------------------
# Save and report
# --------------------------------------------------------------------------

write_db      $flow_dir/logic.odb
write_verilog $flow_dir/logic.v

# start cells that the patch removed or renamed, sorted, for the sign-off's
# list of exceptions to the frozen placement
set removed_names {}
foreach name [dict keys $places] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed_names $name
  }
}
set listing [open $flow_dir/logic_removed.txt w]
puts -nonewline $listing [join [lsort $removed_names] "\n"]
puts $listing ""
close $listing

set dbu [$block getDbUnitsPerMicron]
set report [open $flow_dir/logic.rpt w]
puts $report [format "%-34s %8d" "cells at the start" $start_cells]
puts $report [format "%-34s %8d" "cells added" [llength $added]]
puts $report [format "%-34s %8d" "registers added" [llength $new_registers]]
puts $report [format "%-34s %8d" "registers removed" $removed_registers]
puts $report [format "%-34s %8d" "cells swept" $swept]
puts $report [format "%-34s %8d" "antenna diodes swept" $diodes_removed]
puts $report [format "%-34s %8d" "endpoints reconnected" $endpoints]
puts $report [format "%-34s %8d" "clock pins moved" [llength $patch_clocks]]
puts $report [format "%-34s %8d" "clock and scan enable buffers" $tree_buffers]
puts $report [format "%-34s %8d" "pins over the fanout limit" $over_limit]
puts $report [format "%-34s %8d" "pins moved into buffer trees" $spread_loads]
puts $report [format "%-34s %8d" "start cells removed or renamed" [llength $removed_names]]
puts $report [format "%-34s %8d" "cells after the patch" [llength [$block getInsts]]]
puts $report [format "%-34s %8d" "start cells moved" $moved_cells]
puts $report [format "%-34s %8.1f" "legalization, worst move (um)" [expr {double($moved_worst) / $dbu}]]
puts $report [format "%-34s %8.1f" "legalization, total move (um)" [expr {double($moved_total) / $dbu}]]
close $report
puts [exec cat $flow_dir/logic.rpt]
