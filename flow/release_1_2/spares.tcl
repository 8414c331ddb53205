# ==========================================================================
# spares.tcl
# Spare clusters and their scan stitching
# ==========================================================================

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. spare_procs.tcl]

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

set core_reset   [core_reset [list $clock_net]]
set reset_leaves [tree_leaves [buffered_nets [$block findNet $core_reset]] RESET_B]
puts "spares: clock net [$clock_net getName], [llength $enable_tree] scan enable leaves,\
  core reset $core_reset with [llength $reset_leaves] leaves"

# --------------------------------------------------------------------------
# Cluster sites
# --------------------------------------------------------------------------

set margin     [expr {round($spare_margin * $dbu)}]
set step       [expr {round($spare_step * $dbu)}]
set candidates [site_candidates $block $margin $step]

set flop_master [$db findMaster [common_scan_flop]]
set tie_low     [$db findMaster sg13g2_tielo]
set tie_high    [$db findMaster sg13g2_tiehi]
set cell_area   [cell_area $block]
set clusters    [cluster_count $cell_area $spare_share $flop_master $tie_low]
set sites       [lmap index [spread_sites $candidates $clusters] {lindex $candidates $index}]

# --------------------------------------------------------------------------
# Spare clusters
# --------------------------------------------------------------------------

free_rows $block

set spare_cells {}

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
  lassign [complete_cluster $flop $prefix $x $y] reset_name reset_distance
  lappend spare_flops $flop

  puts [format "spares: %-10s at %7.1f %7.1f, scan enable %s, reset %s at %.1f um" $prefix \
    [expr {$flop_x / double($dbu)}] [expr {$flop_y / double($dbu)}] [$enable getName] $reset_name $reset_distance]
  incr cluster
}

puts [format "spares: %d clusters, %d cells, %.0f um2 (%.2f%% of %.0f um2), %d resets tied, %d scan enable buffers added" \
  $clusters [llength $spare_cells] [expr {[spare_area] / double($dbu * $dbu)}] \
  [expr {100.0 * [spare_area] / $cell_area}] [expr {$cell_area / double($dbu * $dbu)}] $tied_resets $enable_buffers]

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

# Each spare flop goes ahead of the chain flop of its own clock domain
# where it adds the least scan wire, on the chain where that is least,
# unless that chain is already a few flops longer than the shortest. The
# last flop of every chain stays as it is, and no chain gains a change of
# clock domain.
set slack [expr {max(1, int($chain_balance * [tcl::mathfunc::min {*}$lengths] / 2))}]
foreach inst $spare_flops {
  lassign [chain_position $inst $chains $lengths $slack] chain position
  set order [lindex $chains $chain]
  insert_before $inst [lindex $order $position]
  lset chains $chain [linsert $order $position $inst]
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}
puts "scan: [llength $spare_flops] spare flops stitched"

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check_chains $crossings_before

global_connect
write_db $flow_dir/spares.odb
