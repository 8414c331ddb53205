# ==========================================================================
# eco_spares.tcl
# Spare clusters and scan stitching of the ECO
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

load_stage logic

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
set clock_reach     120.0
set weak_share      0.4
set leaf_spares     2
set branch_cell     sg13g2_buf_16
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
# Netlist helpers
# --------------------------------------------------------------------------

proc is_buffer {inst} {
  foreach pattern $::buffer_patterns {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] getName] in [dict values $::scan_twins]}
}

# Nets below a net through buffers and inverters, the net itself first.
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [output_net $inst]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# nets of a tree that reach the given pin of a scan flop
proc tree_leaves {nets pin} {
  set leaves {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin && [is_scan_flop [$iterm getInst]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc net_distance {net x y} {
  set best Inf
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $best
}

# The nearest net of the list that can take one more load within the
# fanout limit, or NULL.
proc nearest_with_room {nets x y} {
  set best     "NULL"
  set distance Inf
  foreach net $nets {
    if {[input_count $net] >= $::clock_fanout} {
      continue
    }
    set here [net_distance $net $x $y]
    if {$here < $distance} {
      set best     $net
      set distance $here
    }
  }
  return $best
}

# --------------------------------------------------------------------------
# Clock, scan enable and reset trees
# --------------------------------------------------------------------------

# The ungated leaves of the core clock are reached from its port through
# buffers alone. Clock gates and the test clock mux end the search. Nets
# into the clock gates are left out too, because a flop there would be
# clocked about a nanosecond ahead of its neighbours on the chain.
set clock_port   [get_full_name [lindex [get_property [get_clocks $core_clock] sources] 0]]
set clock_leaves [tree_leaves [buffered_nets [[$block findBTerm $clock_port] getNet]] CLK]

set scan_enable  [[$block findBTerm scan_en] getNet]
set enable_nets  [buffered_nets $scan_enable]
set enable_tree  [tree_leaves $enable_nets SCE]

# The synchronized core reset is the source that most flops on the
# ungated leaves take through buffers.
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
foreach leaf $clock_leaves {
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![is_scan_flop $inst]} {
      continue
    }
    set net [[$inst findITerm RESET_B] getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL" && ![string match $tie_pattern [[$driver getMaster] getName]]} {
      dict incr sources [[reset_source $net] getName]
    }
  }
}
set core_reset   [lindex [lsort -stride 2 -index 1 -integer -decreasing $sources] 0]
set reset_leaves [tree_leaves [buffered_nets [$block findNet $core_reset]] RESET_B]
puts "spares: [llength $clock_leaves] ungated leaves of $core_clock, core reset $core_reset with [llength $reset_leaves] leaves"

# --------------------------------------------------------------------------
# Free sites
# --------------------------------------------------------------------------

remove_fillers

set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu  [expr {round($row_height * $dbu)}]

# Free stretches of each row, after every placed cell and blockage. The
# released Metal1 wires count as taken within their spacing, so that no
# spare lands on a wire that the router would then have to move.
set occupied [dict create]
proc occupy {bottom top left right} {
  for {set row [expr {$bottom / $::row_dbu}]} {$row * $::row_dbu < $top} {incr row} {
    dict lappend ::occupied $row [list $left $right]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    occupy [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

foreach_metal1_shape $block occupy

set rows {}
foreach row [$block getRows] {
  set box   [$row getBBox]
  set index [expr {[$box yMin] / $row_dbu}]
  set taken [expr {[dict exists $occupied $index] ? [lsort -integer -index 0 [dict get $occupied $index]] : {}}]
  set gaps  {}
  set start [$box xMin]
  foreach span $taken {
    lassign $span left right
    if {$left > $start} {
      lappend gaps [list $start [expr {min($left, [$box xMax])}]]
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < [$box xMax]} {
    lappend gaps [list $start [$box xMax]]
  }
  lappend rows [list [$box yMin] [$box xMin] [$row getOrient] $gaps]
}

# Puts an instance on the free stretch nearest to a point and takes the
# sites it covers out of the stretch.
proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best  {}
  set cost  Inf
  set index 0
  foreach row $::rows {
    lassign $row row_y row_x orient gaps
    set dy [expr {abs($row_y - $y)}]
    if {$dy < $cost} {
      foreach gap $gaps {
        lassign $gap left right
        if {$right - $left < $width} {
          continue
        }
        set want  [expr {min(max($x - $width / 2, $left), $right - $width)}]
        set sites [expr {($want - $row_x) / $::site_dbu}]
        set here  [expr {$row_x + $sites * $::site_dbu}]
        if {$here < $left} {
          incr here $::site_dbu
        }
        if {$here + $width > $right} {
          continue
        }
        set here_cost [expr {abs($here + $width / 2 - $x) + $dy}]
        if {$here_cost < $cost} {
          set cost $here_cost
          set best [list $index $gap $here $row_y $orient]
        }
      }
    }
    incr index
  }
  if {$best eq {}} {
    error "no free sites for [$inst getName]"
  }
  lassign $best index gap here row_y orient
  lassign $gap left right
  set gaps [lindex $::rows $index 3]
  set rest {}
  if {$here > $left} {
    lappend rest [list $left $here]
  }
  if {$here + $width < $right} {
    lappend rest [list [expr {$here + $width}] $right]
  }
  set position [lsearch -exact $gaps $gap]
  lset ::rows $index 3 [lreplace $gaps $position $position {*}$rest]
  $inst setOrient $orient
  $inst setLocation $here $row_y
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Cluster sites
# --------------------------------------------------------------------------

# Sites stay a margin inside the core, off the notch and off the SRAM
# column with its halos and the channels between the SRAMs, whose
# wiring to the SRAM pins is the densest of the block.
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

# A cluster takes the clock of an ungated leaf within reach that can take
# its flop, and few clusters share a leaf, so that no leaf grows a long
# branch or a wide star that would skew its own flops. Sites that no such
# leaf reaches get a leaf of their own below.
#
# A leaf buffer weaker than the two strongest clock buffers reaches less
# far, because the same branch slows its own registers more.
set slots  [dict create]
set reach  [dict create]
set strong [lrange $clock_cells end-1 end]
foreach leaf $clock_leaves {
  set room [expr {min($leaf_spares, $clock_fanout - [input_count $leaf])}]
  if {$room > 0} {
    dict set slots $leaf $room
    set share [expr {[[[driver_of $leaf] getMaster] getName] in $strong ? 1.0 : $weak_share}]
    dict set reach $leaf [expr {round($share * $clock_reach * $dbu)}]
  }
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
    if {!$free} {
      continue
    }
    set near {}
    dict for {leaf room} $slots {
      set distance [net_distance $leaf $x $y]
      if {$distance <= [dict get $reach $leaf]} {
        lappend near [list $leaf $distance]
      }
    }
    lappend candidates [list $x $y [lmap entry [lsort -integer -index 1 $near] {lindex $entry 0}]]
  }
}

# cluster size, with one tie for each input as the flow ties constants
set spare_flop  [lindex [lsort -stride 2 -index 1 -integer -decreasing [concat {*}[lmap twin [dict values $scan_twins] {
  list $twin [llength [get_cells -quiet -filter "ref_name == $twin"]]
}]]] 0]
set spare_cells {}
set tie_low     [$db findMaster sg13g2_tielo]
set tie_high    [$db findMaster sg13g2_tiehi]
set tie_area    [expr {[$tie_low getWidth] * [$tie_low getHeight]}]
set flop_master [$db findMaster $spare_flop]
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
proc open_leaf {leaves} {
  foreach leaf $leaves {
    if {[dict get $::slots $leaf] > 0} {
      return $leaf
    }
  }
  return "NULL"
}

set sum_x 0
set sum_y 0
foreach point $candidates {
  lassign $point x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $candidates]}]
set centre_y [expr {$sum_y / [llength $candidates]}]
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
  lassign [lindex $candidates $far_index] last_x last_y leaves
  set leaf [open_leaf $leaves]
  if {$leaf ne "NULL"} {
    dict incr slots $leaf -1
  }
  lappend sites [list $last_x $last_y $leaf]
  set far_index -1
  set far       -1
  set index     0
  foreach point $candidates gap $separation {
    lassign $point x y leaves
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
# Leaves of their own
# --------------------------------------------------------------------------

# A site beyond the reach of every ungated leaf with room gets a leaf of
# its own: a clock buffer on the net that drives the nearest ungated
# leaves, beside their buffers, so that it sits at their depth of the tree.
# Sites that are nearest to the same such net share its buffer. The buffer
# stands next to that net's pins, so the 1.0 net gains a short stub and one
# pin, and the long branch is the new net, which only the spare flops see.
# Where a buffer as strong as the new one drives that net, the new buffer
# stands halfway to its sites instead, which shortens the star to the far
# flops at little cost to the net's own leaves.
set parents {}
foreach leaf $clock_leaves {
  set parent [[[driver_of $leaf] findITerm A] getNet]
  if {$parent ni $parents && [input_count $parent] < $clock_fanout} {
    lappend parents $parent
  }
}

set groups [dict create]
set index  0
foreach site $sites {
  lassign $site x y leaf
  if {$leaf eq "NULL"} {
    set tap      "NULL"
    set distance Inf
    foreach parent $parents {
      set here [net_distance $parent $x $y]
      set taken [expr {[dict exists $groups $parent] ? [llength [dict get $groups $parent]] : 0}]
      if {$taken < $clock_fanout && $here < $distance} {
        set tap      $parent
        set distance $here
      }
    }
    if {$tap eq "NULL"} {
      error "no ungated tree net has room for the clock of spare site $index"
    }
    dict lappend groups $tap $index
  }
  incr index
}

proc nearest_pin {net x y} {
  set best     {}
  set distance Inf
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set here [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$here < $distance} {
      set best     [list $pin_x $pin_y]
      set distance $here
    }
  }
  return $best
}

set branch_master [$db findMaster $branch_cell]
set branches      {}
set number        0
dict for {tap members} $groups {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [lindex $sites $member] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]

  # halfway to the sites below a strong tree buffer
  lassign [nearest_pin $tap $centre_x $centre_y] pin_x pin_y
  if {[[driver_of $tap] getMaster] eq $branch_master} {
    set pin_x [expr {($pin_x + $centre_x) / 2}]
    set pin_y [expr {($pin_y + $centre_y) / 2}]
  }
  set name   "${spare_prefix}_clock_$number"
  set buffer [odb::dbInst_create $block $branch_master $name]
  place_near $buffer $pin_x $pin_y
  [$buffer findITerm A] connect $tap
  set branch [odb::dbNet_create $block "${name}_net"]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  $buffer setDoNotTouch 1
  lappend spare_cells $buffer
  set spare($buffer) 1
  lappend branches $branch
  foreach member $members {
    lset sites $member 2 $branch
  }
  lassign [$buffer getLocation] buffer_x buffer_y
  puts [format "spares: %s at %7.1f %7.1f off %s, for %d flops around %7.1f %7.1f" $name \
    [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}] [$tap getName] [llength $members] \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
  incr number
}

# --------------------------------------------------------------------------
# Spare clusters
# --------------------------------------------------------------------------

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

set tied_resets 0
set cluster     0
foreach site $sites {
  lassign $site x y leaf
  set prefix "${spare_prefix}_$cluster"
  set tie_index 0

  # flop first, the widest cell
  set flop [odb::dbInst_create $block $flop_master "${prefix}_flop"]
  place_near $flop $x $y
  lassign [$flop getLocation] flop_x flop_y
  set leaf_distance [expr {[net_distance $leaf $flop_x $flop_y] / double($dbu)}]
  [$flop findITerm CLK] connect $leaf
  set enable [nearest_with_room $enable_tree $flop_x $flop_y]
  if {$enable eq "NULL"} {
    error "no scan enable net has room for ${prefix}_flop"
  }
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

  puts [format "spares: %-10s at %7.1f %7.1f, clock %s at %.1f um, reset %s at %.1f um" $prefix \
    [expr {$flop_x / double($dbu)}] [expr {$flop_y / double($dbu)}] \
    [$leaf getName] $leaf_distance $reset_name $reset_distance]
  incr cluster
}

set spare_area 0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
}
puts [format "spares: %d clusters, %d cells, %.0f um2 (%.2f%% of %.0f um2), %d leaves added, %d resets tied" \
  $clusters [llength $spare_cells] [expr {$spare_area / double($dbu * $dbu)}] \
  [expr {100.0 * $spare_area / $cell_area}] [expr {$cell_area / double($dbu * $dbu)}] [llength $branches] \
  $tied_resets]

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

# A chain that stops short of its scan output lost a flop to the patch,
# which must join the nets on either side of it.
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

set chains [trace_chains]
set lengths [lmap order $chains {llength $order}]
puts "scan: chains before stitching [join $lengths {, }]"

set loose [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![info exists on_chain($inst)]} {
    dict set loose [$inst getName] $inst
  }
}
set loose [lmap name [lsort [dict keys $loose]] {dict get $loose $name}]

# The scan input of a new flop may be tied, on a dont_touch net as the
# flow ties constants. The tie goes once the flop leaves it.
proc untie_scan_input {inst} {
  set iterm [$inst findITerm SCD]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  set driver [driver_of $net]
  if {[$net getBTermCount] == 0 && [llength [$net getITerms]] <= 1} {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  } else {
    $net setDoNotTouch $keep
  }
}

# The flop takes the scan input net of the chain flop that it goes ahead
# of, so the hold buffers of that link stay in front of the chain.
proc insert_before {inst follower} {
  untie_scan_input $inst
  set scan_input [$follower findITerm SCD]
  set net        [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SCD] connect $net
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $::block "scan_[$inst getName]"]
    [$inst findITerm Q] connect $output
  }
  $scan_input connect $output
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
    } elseif {[$driver findITerm GCLK] ne "NULL"} {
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
set crossings_before [lmap order $chains {crossings $order}]

# Each flop goes ahead of the chain flop where it adds the least scan
# wire, on the chain where that is least, unless that chain is already a
# few flops longer than the shortest, in which case the next chain is
# taken. Insertion is always ahead of a chain flop, so that the last flop
# of every chain stays as it is.
#
# The shift clock reaches the core and the AXI registers through trees of
# their own, so a link between the two needs hold buffers. A flop only
# goes ahead of a flop of its own domain: the link in front, with its
# buffers, then still ends in that domain, the new link stays within it,
# and the chains keep the domain changes of the release.
set slack [expr {max(1, int($chain_balance * [tcl::mathfunc::min {*}$lengths] / 2))}]
foreach inst $loose {
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  lassign [$inst getLocation] x y
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL" || $enable ni $enable_tree || [input_count $enable] > $clock_fanout} {
    set enable [nearest_with_room $enable_tree $x $y]
    if {$enable eq "NULL"} {
      error "no scan enable net has room for [$inst getName]"
    }
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $enable
  }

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

  set order [lindex $chains $chain]
  insert_before $inst [lindex $order $position]
  lset chains $chain [linsert $order $position $inst]
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}
puts "scan: [llength $loose] flops stitched"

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
foreach net [concat $clock_leaves $branches $enable_tree $reset_leaves] {
  if {[input_count $net] > $clock_fanout} {
    puts "spares: [$net getName] drives [input_count $net] pins, over the fanout limit of $clock_fanout"
  }
}

global_connect
write_db $flow_dir/spares.odb
