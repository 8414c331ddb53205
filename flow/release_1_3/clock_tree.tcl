# ==========================================================================
# clock_tree.tcl
# Release 1.3 clock trees trimmed to the mean arrival of 1.2
# ==========================================================================

source [file join [file dirname [info script]] .. settings.tcl]

# The top resolves its port budgets from each clock's mean arrival at the
# registers, so 1.3 must keep that of 1.2 within 50 ps at both corners.
# The tree builder finds its own depth and its own tap of the test clock
# mux, and on the 1.3 placements that moved the means by up to 66 ps
# (core_clk) and 56 ps (axi_clk) against 1.2. Right after the tree is
# built, and ahead of the port budgets and repair of the 1.2 stage, each
# clock is trimmed toward the means of 1.2.
#
# The means are taken with the extraction rules in force, because the
# flow's wire estimates put the trunk up to 170 ps later than extraction
# does, and by an amount that depends on the tree's shape. So taken, the
# 1.2 tree at this point reads within 7 ps of its final clock report. The
# targets are those readings (mean_clock_arrival, source latency included).
set arrival_targets {
  core_clk {slow 1.424 fast 0.615}
  axi_clk  {slow 1.126 fast 0.649}
}

# chains of clock buffers that a trim may insert, shortest first
set trim_chains {{}}
foreach first $clock_cells {
  lappend trim_chains [list $first]
}
foreach first $clock_cells {
  foreach second $clock_cells {
    lappend trim_chains [list $first $second]
  }
}

# --------------------------------------------------------------------------
# Measure and trim
# --------------------------------------------------------------------------

# largest miss of the clock's mean arrival over both corners, in ns
proc arrival_miss {clock} {
  estimate_parasitics -placement
  set miss 0.0
  dict for {corner target} [dict get $::arrival_targets $clock] {
    set miss [expr {max($miss, abs([mean_clock_arrival $clock $corner] - $target))}]
  }
  return $miss
}

proc arrival_line {clock label} {
  set figures {}
  dict for {corner target} [dict get $::arrival_targets $clock] {
    lappend figures [format "%s %.3f (1.2: %.3f)" $corner [mean_clock_arrival $clock $corner] $target]
  }
  puts "clock trim: $clock $label: [join $figures {, }]"
}

# Inserts the chain on the net that the anchor gives, the last cell
# driving the net's loads, and returns the names of the new cells. The
# net is looked up for each chain, as removing buffers may rename it.
proc insert_chain {anchor chain location prefix} {
  set names {}
  set index 0
  foreach cell [lreverse $chain] {
    set name "${prefix}_$index"
    set inst [insert_buffer -net [{*}$anchor] -buffer_cell $cell -location $location -buffer_name $name -net_name ${name}_net]
    lappend names [get_full_name $inst]
    incr index
  }
  return $names
}

# The chain that brings the clock nearest its targets is kept. The net
# gets its name back after each trial, which removing buffers may change.
proc trim_at {clock anchor location prefix} {
  set name      [{*}$anchor]
  set best      {}
  set best_miss Inf
  foreach chain $::trim_chains {
    set names [insert_chain $anchor $chain $location $prefix]
    set miss  [arrival_miss $clock]
    if {$names ne {}} {
      remove_buffers {*}$names
      set net [[ord::get_db_block] findNet [{*}$anchor]]
      if {[$net getName] ne $name} {
        $net rename $name
      }
    }
    if {$miss < $best_miss - 0.001} {
      set best      $chain
      set best_miss $miss
    }
  }
  insert_chain $anchor $best $location $prefix
  puts [format "clock trim: %s gets {%s} on %s, largest miss %.0f ps" $clock $best [{*}$anchor] [expr {1000 * $best_miss}]]
}

proc port_net {port} {
  [[ord::get_db_block] findBTerm $port] getNet
}

proc mux_output {inst} {
  [[[ord::get_db_block] findInst $inst] findITerm X] getNet
}

# The cell that a clock port reaches through its port buffer, antenna
# diodes aside
proc port_load {port} {
  set net [port_net $port]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] ne $::antenna_diode} {
        lappend loads $inst
      }
    }
    if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
      return $loads
    }
    set net [output_net [lindex $loads 0]]
  }
}

proc trim_clocks {} {
  set block [ord::get_db_block]
  set_extraction_rules_file $::rc_rules
  estimate_parasitics -placement
  dict for {clock targets} $::arrival_targets {
    set port  [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set loads [port_load $port]
    arrival_line $clock "as built"

    # A clock that enters the test clock mux gets the branch behind the mux
    # built again on its own, at its least latency, and is trimmed there.
    # The core clock is trimmed between its port and the root of its tree.
    set mux [lindex $loads 0]
    if {[llength $loads] == 1 && [$mux findITerm S] ne "NULL" && [$mux findITerm X] ne "NULL"} {
      clock_tree_synthesis -clk_nets [list [net_name_of mux_output [$mux getName]]] -buf_list $::clock_cells \
        -sink_clustering_size $::clock_fanout -max_skew $::clock_max_skew
      set_propagated_clock [all_clocks]
      estimate_parasitics -placement
      arrival_line $clock "with its branch rebuilt"
      set box [$mux getBBox]
      trim_at $clock [list net_name_of mux_output [$mux getName]] [list [um [$box xMin]] [um [$box yMin]]] ${clock}_trim
    } else {
      set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
      trim_at $clock [list net_name_of port_net $port] [list [um [$pin xMin]] [um [$pin yMax]]] ${clock}_trim
    }
    estimate_parasitics -placement
    arrival_line $clock "trimmed"
  }
  source $::rc_estimates
}

proc net_name_of {command args} {
  [$command {*}$args] getName
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# The tree builder's command is wrapped for one call, so that the 1.2
# stage below builds the trees, trims them, and goes on to its port
# budgets, repair and reports as it stands.
rename clock_tree_synthesis build_clock_trees
proc clock_tree_synthesis {args} {
  rename clock_tree_synthesis {}
  rename build_clock_trees clock_tree_synthesis
  clock_tree_synthesis {*}$args
  set ::clock_tree_built 1
  trim_clocks
  set ::clock_tree_built 0
}

source [file join [file dirname [info script]] .. release_1_2 clock_tree.tcl]
