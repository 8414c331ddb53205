# ==========================================================================
# eco_spares.tcl
# Spare clusters and scan stitching of the ECO
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] spare_procs.tcl]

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

set core_reset   [core_reset $clock_leaves]
set reset_leaves [tree_leaves [buffered_nets [$block findNet $core_reset]] RESET_B]
puts "spares: [llength $clock_leaves] ungated leaves of $core_clock, core reset $core_reset with [llength $reset_leaves] leaves"

# --------------------------------------------------------------------------
# Free sites
# --------------------------------------------------------------------------

remove_fillers
free_rows $block 1

# --------------------------------------------------------------------------
# Cluster sites
# --------------------------------------------------------------------------

set margin     [expr {round($spare_margin * $dbu)}]
set step       [expr {round($spare_step * $dbu)}]
set candidates [site_candidates $block $margin $step]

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

set candidates [lmap point $candidates {
  lassign $point x y
  set near {}
  dict for {leaf room} $slots {
    set distance [net_distance $leaf $x $y]
    if {$distance <= [dict get $reach $leaf]} {
      lappend near [list $leaf $distance]
    }
  }
  list $x $y [lmap entry [lsort -integer -index 1 $near] {lindex $entry 0}]
}]

set flop_master [$db findMaster [common_scan_flop]]
set tie_low     [$db findMaster sg13g2_tielo]
set tie_high    [$db findMaster sg13g2_tiehi]
set cell_area   [cell_area $block]
set clusters    [cluster_count $cell_area $spare_share $flop_master $tie_low]
set spare_cells {}

# Each site takes the first leaf of its list that still has room.
proc open_leaf {leaves} {
  foreach leaf $leaves {
    if {[dict get $::slots $leaf] > 0} {
      return $leaf
    }
  }
  return "NULL"
}

set sites {}
foreach index [spread_sites $candidates $clusters] {
  lassign [lindex $candidates $index] x y leaves
  set leaf [open_leaf $leaves]
  if {$leaf ne "NULL"} {
    dict incr slots $leaf -1
  }
  lappend sites [list $x $y $leaf]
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
  lassign [complete_cluster $flop $prefix $x $y] reset_name reset_distance

  puts [format "spares: %-10s at %7.1f %7.1f, clock %s at %.1f um, reset %s at %.1f um" $prefix \
    [expr {$flop_x / double($dbu)}] [expr {$flop_y / double($dbu)}] \
    [$leaf getName] $leaf_distance $reset_name $reset_distance]
  incr cluster
}

puts [format "spares: %d clusters, %d cells, %.0f um2 (%.2f%% of %.0f um2), %d leaves added, %d resets tied" \
  $clusters [llength $spare_cells] [expr {[spare_area] / double($dbu * $dbu)}] \
  [expr {100.0 * [spare_area] / $cell_area}] [expr {$cell_area / double($dbu * $dbu)}] [llength $branches] \
  $tied_resets]

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------

legalize_spares $block

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

set chains           [trace_chains]
set lengths          [lmap order $chains {llength $order}]
set crossings_before [lmap order $chains {crossings $order}]
puts "scan: chains before stitching [join $lengths {, }]"

set loose [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![info exists on_chain($inst)]} {
    dict set loose [$inst getName] $inst
  }
}
set loose [lmap name [lsort [dict keys $loose]] {dict get $loose $name}]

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

  lassign [chain_position $inst $chains $lengths $slack] chain position
  set order [lindex $chains $chain]
  insert_before $inst [lindex $order $position]
  lset chains $chain [linsert $order $position $inst]
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}
puts "scan: [llength $loose] flops stitched"

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check_chains $crossings_before
foreach net [concat $clock_leaves $branches $enable_tree $reset_leaves] {
  if {[input_count $net] > $clock_fanout} {
    puts "spares: [$net getName] drives [input_count $net] pins, over the fanout limit of $clock_fanout"
  }
}

global_connect
write_db $flow_dir/spares.odb
