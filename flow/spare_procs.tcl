# ==========================================================================
# spare_procs.tcl
# Spare cluster and scan chain procedures of the ECO releases
# ==========================================================================

# --------------------------------------------------------------------------
# Cluster gates
# --------------------------------------------------------------------------

# gate of each cluster, by name
set ::spare_gates {
  nand2             sg13g2_nand2_1
  nor2              sg13g2_nor2_1
  inv               sg13g2_inv_1
  buf               sg13g2_buf_1
  mux2              sg13g2_mux2_1
  xor2              sg13g2_xor2_1
}

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

proc is_buffer {inst} {
  foreach pattern $::buffer_patterns {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_clock_gate {inst} {
  expr {[$inst findITerm GCLK] ne "NULL"}
}

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] getName] in [dict values $::scan_twins]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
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
# Core reset
# --------------------------------------------------------------------------

proc reset_source {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The synchronized core reset is the source that most scan flops on the
# given clock nets take through buffers.
proc core_reset {clock_nets} {
  set sources [dict create]
  foreach clock_net $clock_nets {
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
      if {$driver ne "NULL" && ![string match $::tie_pattern [[$driver getMaster] getName]]} {
        dict incr sources [[reset_source $net] getName]
      }
    }
  }
  if {[dict size $sources] == 0} {
    error "no scan flop on the core clock has a driven reset"
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $sources] 0
}

# --------------------------------------------------------------------------
# Free sites
# --------------------------------------------------------------------------

proc occupy {bottom top left right} {
  for {set row [expr {$bottom / $::row_dbu}]} {$row * $::row_dbu < $top} {incr row} {
    dict lappend ::occupied $row [list $left $right]
  }
}

# Free stretches of each row after every placed cell and blockage, as a
# list of rows {y x orient gaps} in ::rows. With metal1 set, the routed
# Metal1 wires count as taken within their spacing, so that no cell lands
# on a wire that the router would then have to move.
proc free_rows {block {metal1 0}} {
  set ::row_dbu  [expr {round($::row_height * [$block getDbUnitsPerMicron])}]
  set ::site_dbu [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
  set ::occupied [dict create]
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
  if {$metal1} {
    foreach_metal1_shape $block occupy
  }

  set ::rows {}
  foreach row [$block getRows] {
    set box   [$row getBBox]
    set index [expr {[$box yMin] / $::row_dbu}]
    set taken [expr {[dict exists $::occupied $index] ? [lsort -integer -index 0 [dict get $::occupied $index]] : {}}]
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
    lappend ::rows [list [$box yMin] [$box xMin] [$row getOrient] $gaps]
  }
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
# column with its halos and the channels between the SRAMs, whose wiring
# to the SRAM pins is the densest of the block. Returns the points of a
# grid of the given step that clear every such box by the margin.
proc site_candidates {block margin step} {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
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
    set halo [expr {round($::sram_halo * $dbu)}]
    lassign $sram_box left bottom right top
    lappend keep_out [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
  }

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
  return $candidates
}

# The scan flop master that the netlist uses most
proc common_scan_flop {} {
  lindex [lsort -stride 2 -index 1 -integer -decreasing [concat {*}[lmap twin [dict values $::scan_twins] {
    list $twin [llength [get_cells -quiet -filter "ref_name == $twin"]]
  }]]] 0
}

# Number of clusters for a share of the standard cell area, with one tie
# in each cluster for each input, as the flow ties constants.
proc cluster_count {cell_area share flop_master tie_master} {
  set tie_area     [expr {[$tie_master getWidth] * [$tie_master getHeight]}]
  set cluster_area [expr {[$flop_master getWidth] * [$flop_master getHeight] + $tie_area}]
  dict for {name master} $::spare_gates {
    set master [$::db findMaster $master]
    set inputs [llength [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      set mterm
    }]]
    set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight] + $inputs * $tie_area}]
  }
  expr {max(1, round($share * $cell_area / $cluster_area))}
}

proc cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return $area
}

# Farthest-point sampling over the candidates spreads the clusters evenly
# over the L, starting next to its centre. Returns the indices of the
# chosen candidates in the order chosen.
proc spread_sites {candidates count} {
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

  set chosen     {}
  set separation [lmap point $candidates {expr {Inf}}]
  while {[llength $chosen] < $count} {
    lappend chosen $far_index
    lassign [lindex $candidates $far_index] last_x last_y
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
  return $chosen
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

# The rest of a cluster once its flop is placed and clocked: the flop's
# output, ties and reset, then the gates around the site. Returns the name
# of the reset net and its distance from the flop.
#
# The reset goes on the core reset leaf that the neighbours use, so that
# the flop is known from reset on. Where none within reach has room, it is
# tied inactive, which costs only that.
proc complete_cluster {flop prefix x y} {
  lassign [$flop getLocation] flop_x flop_y
  [$flop findITerm Q] connect [odb::dbNet_create $::block "${prefix}_flop_q"]
  tie_input $flop D $::tie_low L_LO $prefix

  set reset [nearest_with_room $::reset_leaves $flop_x $flop_y]
  set reset_distance [expr {$reset eq "NULL" ? Inf : [net_distance $reset $flop_x $flop_y] / double($::dbu)}]
  if {$reset_distance <= $::reset_reach} {
    [$flop findITerm RESET_B] connect $reset
    set reset_name [$reset getName]
  } else {
    tie_input $flop RESET_B $::tie_high L_HI $prefix
    set reset_name tied
    incr ::tied_resets
  }
  lappend ::spare_cells $flop
  set ::spare($flop) 1

  dict for {name master} $::spare_gates {
    set gate [odb::dbInst_create $::block [$::db findMaster $master] "${prefix}_$name"]
    place_near $gate $x $y
    foreach mterm [[$gate getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        tie_input $gate [$mterm getName] $::tie_low L_LO $prefix
      }
    }
    $gate setDoNotTouch 1
    lappend ::spare_cells $gate
    set ::spare($gate) 1
  }
  return [list $reset_name $reset_distance]
}

proc spare_area {} {
  set area 0
  foreach inst $::spare_cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return $area
}

# Every other cell is locked, so that only the spares can move.
proc legalize_spares {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists ::spare($inst)]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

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

# Each flop goes ahead of the chain flop of its own clock domain where it
# adds the least scan wire, on the chain where that is least, unless that
# chain is already a few flops (slack) longer than the shortest, in which
# case the next chain is taken. Returns the chain and the position in it.
proc chain_position {inst chains lengths slack} {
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
  return [list $chain $position]
}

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
# of, so the buffers of that link stay in front of the chain.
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

# Every scan flop on a chain, no chain with more clock domain changes than
# before the stitching or ending on a synchronizer, and the chains within
# the balance.
proc check_chains {crossings_before} {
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
  if {$longest > $shortest * (1 + $::chain_balance)} {
    error "chains of $shortest to $longest flops differ by more than [expr {round(100 * $::chain_balance)}]%"
  }
  foreach inst [$::block getInsts] {
    if {[is_scan_flop $inst] && ![info exists ::on_chain($inst)]} {
      error "scan flop [$inst getName] is on no chain"
    }
  }
}
