# ==========================================================================
# spares.tcl
# Spare clusters and their scan stitching
# ==========================================================================

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage placed

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Spare settings
# --------------------------------------------------------------------------

set spare_prefix    spare
set spare_share     0.01
set spare_margin    20.0
set spare_step      10.0
set reset_reach     200.0
set core_clock      core_clk

# gate of each cluster, by name
set spare_gates {
  nand2             sg13g2_nand2_1
  nor2              sg13g2_nor2_1
  inv               sg13g2_inv_1
  buf               sg13g2_buf_1
  mux2              sg13g2_mux2_1
  xor2              sg13g2_xor2_1
}

# --------------------------------------------------------------------------
# Clock, scan enable and reset nets
# --------------------------------------------------------------------------

# The clock tree is built after this stage, so a spare flop goes on the
# core clock's port net and the tree builder gives it a leaf among the
# ungated registers.
set clock_port [get_full_name [lindex [get_property [get_clocks $core_clock] sources] 0]]
set clock_net  [[$block findBTerm $clock_port] getNet]

set scan_enable [[$block findBTerm scan_en] getNet]
set enable_tree [tree_leaves [buffered_nets $scan_enable] SCE]

# The synchronized core reset is the source that most flops on the core
# clock's own net take through buffers.
proc reset_source {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set sources [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "CLK" || ![is_scan_flop $inst]} {
    continue
  }
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && ![string match $tie_pattern [[$driver getMaster] getName]]} {
    dict incr sources [[reset_source $net] getName]
  }
}
if {[dict size $sources] == 0} {
  error "no flop on $clock_port has a driven reset"
}
set core_reset   [lindex [lsort -stride 2 -index 1 -integer -decreasing $sources] 0]
set reset_leaves [tree_leaves [buffered_nets [$block findNet $core_reset]] RESET_B]
puts "spares: clock net [$clock_net getName], [llength $enable_tree] scan enable leaves,\
  core reset $core_reset with [llength $reset_leaves] leaves"

# --------------------------------------------------------------------------
# Cluster sites
# --------------------------------------------------------------------------

# Sites stay a margin inside the core, off the notch and off the SRAM
# column with its halos and the channels between the SRAMs, whose wiring
# to the SRAM pins is the densest of the block.
set margin [expr {round($spare_margin * $dbu)}]
set core   [$block getCoreArea]
set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set sram_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$sram_box eq {}} {
      set sram_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $sram_box left bottom right top
    set sram_box [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
                       [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  }
}
if {$sram_box ne {}} {
  set halo [expr {round($sram_halo * $dbu)}]
  lassign $sram_box left bottom right top
  lappend keep_out [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
}

set step       [expr {round($spare_step * $dbu)}]
set candidates {}
for {set x [expr {[$core xMin] + $margin}]} {$x <= [$core xMax] - $margin} {incr x $step} {
  for {set y [expr {[$core yMin] + $margin}]} {$y <= [$core yMax] - $margin} {incr y $step} {
    set free 1
    foreach box $keep_out {
      lassign $box left bottom right top
      if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend candidates [list $x $y]
    }
  }
}

# cluster size, with one tie for each input as the flow ties constants
set spare_flop [lindex [lsort -stride 2 -index 1 -integer -decreasing [concat {*}[lmap twin [dict values $scan_twins] {
  list $twin [llength [get_cells -quiet -filter "ref_name == $twin"]]
}]]] 0]
set tie_low      [$db findMaster sg13g2_tielo]
set tie_high     [$db findMaster sg13g2_tiehi]
set tie_area     [expr {[$tie_low getWidth] * [$tie_low getHeight]}]
set flop_master  [$db findMaster $spare_flop]
set cluster_area [expr {[$flop_master getWidth] * [$flop_master getHeight] + $tie_area}]
dict for {name master} $spare_gates {
  set master [$db findMaster $master]
  set inputs [llength [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    set mterm
  }]]
  set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight] + $inputs * $tie_area}]
}

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set clusters [expr {max(1, round($spare_share * $cell_area / $cluster_area))}]

# Farthest-point sampling over the candidates spreads the clusters
# evenly over the L, starting next to its centre.
set sum_x 0
set sum_y 0
foreach point $candidates {
  lassign $point x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x  [expr {$sum_x / [llength $candidates]}]
set centre_y  [expr {$sum_y / [llength $candidates]}]
set far_index 0
set far       Inf
set index     0
foreach point $candidates {
  lassign $point x y
  set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
  if {$distance < $far} {
    set far       $distance
    set far_index $index
  }
  incr index
}

set sites      {}
set separation [lmap point $candidates {expr {Inf}}]
while {[llength $sites] < $clusters} {
  lassign [lindex $candidates $far_index] last_x last_y
  lappend sites [list $last_x $last_y]
  set far_index -1
  set far       -1
  set index     0
  foreach point $candidates gap $separation {
    lassign $point x y
    set gap [expr {min($gap, hypot($x - $last_x, $y - $last_y))}]
    lset separation $index $gap
    if {$gap > $far} {
      set far       $gap
      set far_index $index
    }
    incr index
  }
}

# --------------------------------------------------------------------------
# Spare clusters
# --------------------------------------------------------------------------

free_rows $block

set spare_cells {}

proc tie_input {inst pin master value prefix} {
  set name "${prefix}_tie_[incr ::tie_index]"
  set tie  [odb::dbInst_create $::block $master $name]
  set net  [odb::dbNet_create $::block "${name}_net"]
  [$tie findITerm $value] connect $net
  [$inst findITerm $pin] connect $net
  lassign [$inst getLocation] x y
  place_near $tie [expr {$x + [[$inst getMaster] getWidth] / 2}] $y
  $net setDoNotTouch 1
  lappend ::spare_cells $tie
  set ::spare($tie) 1
}

# The scan enable tree was built with full leaves of eight. Where the
# nearest leaf is full, its flop nearest to the spare moves with the spare
# onto a new buffer on that leaf, which keeps every leaf within the limit.
proc enable_leaf {flop prefix} {
  lassign [$flop getLocation] x y
  set leaf     "NULL"
  set distance Inf
  foreach net $::enable_tree {
    set here [net_distance $net $x $y]
    if {$here < $distance} {
      set leaf     $net
      set distance $here
    }
  }
  if {$leaf eq "NULL"} {
    error "no scan enable leaf for [$flop getName]"
  }
  if {[input_count $leaf] < $::clock_fanout} {
    return $leaf
  }
  set moved    "NULL"
  set distance Inf
  foreach iterm [$leaf getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCE"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set here [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$here < $distance} {
      set moved    $iterm
      set distance $here
    }
  }
  set buffer [odb::dbInst_create $::block [$::db findMaster $::port_buffer] "${prefix}_scan_enable"]
  set net    [odb::dbNet_create $::block "${prefix}_scan_enable_net"]
  $moved disconnect
  $moved connect $net
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm X] connect $net
  lassign [[$moved getInst] getLocation] moved_x moved_y
  place_near $buffer [expr {($x + $moved_x) / 2}] [expr {($y + $moved_y) / 2}]
  set ::spare($buffer) 1
  incr ::enable_buffers
  return $net
}

set tied_resets    0
set enable_buffers 0
set cluster        0
set spare_flops {}
foreach site $sites {
  lassign $site x y
  set prefix "${spare_prefix}_$cluster"
  set tie_index 0

  # flop first, the widest cell
  set flop [odb::dbInst_create $block $flop_master "${prefix}_flop"]
  place_near $flop $x $y
  lassign [$flop getLocation] flop_x flop_y
  [$flop findITerm CLK] connect $clock_net
  set enable [enable_leaf $flop $prefix]
  [$flop findITerm SCE] connect $enable
  [$flop findITerm Q] connect [odb::dbNet_create $block "${prefix}_flop_q"]
  tie_input $flop D $tie_low L_LO $prefix

  # The reset goes on the core reset leaf that the neighbours use, so
  # that the flop is known from reset on. Where none within reach has
  # room, it is tied inactive, which costs only that.
  set reset [nearest_with_room $reset_leaves $flop_x $flop_y]
  set reset_distance [expr {$reset eq "NULL" ? Inf : [net_distance $reset $flop_x $flop_y] / double($dbu)}]
  if {$reset_distance <= $reset_reach} {
    [$flop findITerm RESET_B] connect $reset
    set reset_name [$reset getName]
  } else {
    tie_input $flop RESET_B $tie_high L_HI $prefix
    set reset_name tied
    incr tied_resets
  }
  lappend spare_cells $flop
  lappend spare_flops $flop
  set spare($flop) 1

  dict for {name master} $spare_gates {
    set gate [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$name"]
    place_near $gate $x $y
    foreach mterm [[$gate getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        tie_input $gate [$mterm getName] $tie_low L_LO $prefix
      }
    }
    $gate setDoNotTouch 1
    lappend spare_cells $gate
    set spare($gate) 1
  }

  puts [format "spares: %-10s at %7.1f %7.1f, scan enable %s, reset %s at %.1f um" $prefix \
    [expr {$flop_x / double($dbu)}] [expr {$flop_y / double($dbu)}] [$enable getName] $reset_name $reset_distance]
  incr cluster
}

set spare_area 0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
}
puts [format "spares: %d clusters, %d cells, %.0f um2 (%.2f%% of %.0f um2), %d resets tied, %d scan enable buffers added" \
  $clusters [llength $spare_cells] [expr {$spare_area / double($dbu * $dbu)}] \
  [expr {100.0 * $spare_area / $cell_area}] [expr {$cell_area / double($dbu * $dbu)}] $tied_resets $enable_buffers]

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------

# Every other cell is locked, so that only the spares can move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists spare($inst)]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# The scan input that a net reaches through buffers and inverters, or
# NULL at the chain's end.
proc next_scan_input {net} {
  set found {}
  foreach branch [buffered_nets $net] {
    foreach iterm [$branch getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop [$iterm getInst]]} {
        lappend found $iterm
      }
    }
  }
  if {[llength $found] > 1} {
    error "net [$net getName] reaches [llength $found] scan inputs"
  }
  return [expr {$found eq {} ? "NULL" : [lindex $found 0]}]
}

proc trace_chain {chain} {
  set order {}
  set net   [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set iterm [next_scan_input $net]
  while {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    if {[info exists ::on_chain($inst)]} {
      error "chain $chain reaches [$inst getName] twice"
    }
    set ::on_chain($inst) $chain
    lappend order $inst
    set net   [[$inst findITerm Q] getNet]
    set iterm [next_scan_input $net]
  }
  set scan_out [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  if {$scan_out ni [buffered_nets $net]} {
    error "chain $chain stops after [llength $order] flops, short of scan_out\[$chain\]"
  }
  return $order
}

proc trace_chains {} {
  array unset ::on_chain
  set chains {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    lappend chains [trace_chain $chain]
  }
  return $chains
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
    set driver [driver_of $net]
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

proc distance {first second} {
  lassign [$first getLocation] first_x first_y
  lassign [$second getLocation] second_x second_y
  expr {abs($first_x - $second_x) + abs($first_y - $second_y)}
}

# The clock domain of a flop is the first net behind its clock pin that
# no buffer, inverter or clock gate drives: the clock port for the core
# and the test clock mux for the AXI registers.
proc clock_domain {inst} {
  if {[info exists ::domain($inst)]} {
    return $::domain($inst)
  }
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[is_clock_gate $driver]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  set ::domain($inst) [$net getName]
}

proc crossings {order} {
  set count 0
  foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
    if {[clock_domain $first] ne [clock_domain $second]} {
      incr count
    }
  }
  return $count
}

set chains           [trace_chains]
set lengths          [lmap order $chains {llength $order}]
set crossings_before [lmap order $chains {crossings $order}]
puts "scan: chains before stitching [join $lengths {, }]"

# Each spare flop goes ahead of the chain flop of its own clock domain
# where it adds the least scan wire, on the chain where that is least,
# unless that chain is already a few flops longer than the shortest. The
# last flop of every chain stays as it is, and no chain gains a change of
# clock domain.
set slack [expr {max(1, int($chain_balance * [tcl::mathfunc::min {*}$lengths] / 2))}]
foreach inst $spare_flops {
  set own     [clock_domain $inst]
  set options {}
  set chain   0
  foreach order $chains {
    set best     Inf
    set position -1
    set previous "NULL"
    set index    0
    foreach member $order {
      if {[clock_domain $member] eq $own} {
        set cost [expr {$previous eq "NULL" ? [distance $inst $member] :
                        [distance $previous $inst] + [distance $inst $member] - [distance $previous $member]}]
        if {$cost < $best} {
          set best     $cost
          set position $index
        }
      }
      set previous $member
      incr index
    }
    if {$position >= 0} {
      lappend options [list $chain $best $position]
    }
    incr chain
  }
  if {$options eq {}} {
    error "no chain has a flop of the clock domain of [$inst getName]"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  foreach option [lsort -real -index 1 $options] {
    lassign $option chain best position
    if {[lindex $lengths $chain] < $shortest + $slack} {
      break
    }
  }

  # The flop takes the scan input net of the chain flop that it goes
  # ahead of, so the buffers of that link stay in front of the chain.
  set order      [lindex $chains $chain]
  set follower   [lindex $order $position]
  set scan_input [$follower findITerm SCD]
  set net        [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SCD] connect $net
  $scan_input connect [[$inst findITerm Q] getNet]
  lset chains $chain [linsert $order $position $inst]
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}
puts "scan: [llength $spare_flops] spare flops stitched"

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

set chains  [trace_chains]
set lengths [lmap order $chains {llength $order}]
set chain 0
foreach order $chains {
  set changes [crossings $order]
  puts "scan: chain $chain has [llength $order] flops and $changes clock domain changes"
  if {$changes > [lindex $crossings_before $chain]} {
    error "chain $chain has $changes clock domain changes, [lindex $crossings_before $chain] before stitching"
  }
  if {[first_stage [lindex $order end]]} {
    error "chain $chain ends on the synchronizer stage [[lindex $order end] getName]"
  }
  incr chain
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > $shortest * (1 + $chain_balance)} {
  error "chains of $shortest to $longest flops differ by more than [expr {round(100 * $chain_balance)}]%"
}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![info exists on_chain($inst)]} {
    error "scan flop [$inst getName] is on no chain"
  }
}

global_connect
write_db $flow_dir/spares.odb
