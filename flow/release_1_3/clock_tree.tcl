# ==========================================================================
# clock_tree.tcl
# Release 1.3 clock trees, self-test branch and trims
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

# A trim can only delay a clock, so a tree later than the limit less that
# drift is refused.
set arrival_limit   0.050
set arrival_drift   0.007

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
# Self-test branch
# --------------------------------------------------------------------------

# The self-test's clock gate takes the free clock, and the record gates of
# the four banks nest a second gate level behind it over the sequencer and
# both channels. That makes its branch the deepest of the core clock,
# though it is idle in mission mode. Balanced with the rest, the tree
# served that gate first and padded every other branch of the free clock
# (37 more buffers and 0.4 mW on the 1.3 placement). Its branch is built
# on its own instead, as a clock of its own, and the gate is then hung on
# the free tree where the self-test registers meet the clock's mean
# arrival: the root's net and the nets that reach the gate in time as they
# are, then chains of trim cells on the one that brings them closest while
# still early. A branch that no net brings within the limits below, or a
# tree that then stands too late for a trim, is built with the rest after
# all, as before.
set hang_candidates 8

# The self-test exchanges its fast data with the SRAMs alone, and its
# bounds in the SDC allow 0.3 ns between its registers and the SRAM clock
# pins. Hung early, its registers may stand off the clock's mean by the
# tree's skew limit, and hung late by no more than those 0.3 ns from the
# SRAM clock pins.
set self_test_skew  0.30

# clock gates of the self-test on the free clock
proc self_test_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(MBIST_INSTANCE).* [$inst getName]] || [$inst findITerm GCLK] eq "NULL"} {
      continue
    }
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver eq "NULL" || [$driver findITerm GCLK] eq "NULL"} {
      lappend gates $inst
    }
  }
  if {$gates eq {}} {
    error "no clock gate of $::env(MBIST_INSTANCE) on the free clock"
  }
  return $gates
}

proc detach_self_test {} {
  set block  [ord::get_db_block]
  set period [get_property [get_clocks core_clk] period]
  set index  0
  set ::self_test_gates [self_test_gates]
  foreach gate $::self_test_gates {
    set iterm [$gate findITerm CLK]
    set net   [odb::dbNet_create $block self_test_root_$index]
    $iterm disconnect
    $iterm connect $net
    create_clock -name self_test_root_$index -period $period [get_pins [$gate getName]/CLK]
    incr index
  }
}

# mean arrival of the self-test registers less that of all registers of
# the core clock, at each corner, in ns
proc self_test_offsets {} {
  set offsets {}
  dict for {corner pins} [::clock_arrival::sinks core_clk] {
    set own {}
    dict for {pin time} $pins {
      if {[string match $::env(MBIST_INSTANCE).* [get_full_name [$pin instance]]]} {
        lappend own $time
      }
    }
    lappend offsets [expr {[tcl::mathop::+ {*}$own] / [llength $own] - [::clock_arrival::mean $pins]}]
  }
  return $offsets
}

# whether the offsets keep within the limits above
proc within_limits {offsets} {
  set core  [lmap {corner pins} [::clock_arrival::sinks core_clk] {::clock_arrival::mean $pins}]
  foreach offset $offsets mean $core sram [sram_clock_arrivals] {
    if {$offset < -$::clock_max_skew || $mean + $offset - $sram > $::self_test_skew} {
      return 0
    }
  }
  return 1
}

# mean arrival of the SRAM clock pins at each corner, midway between
# early and late, in ns
proc sram_clock_arrivals {} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ $::sram_pattern"] -filter "direction == input && is_clock == 1"]
  set means {}
  foreach scene [sta::scenes] {
    set times {}
    foreach pin $pins {
      with_output_to_variable text [list report_arrival -scene [$scene name] -digits 6 $pin]
      if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend times [expr {($early + $late) / 2}]
      }
    }
    if {$times eq {}} {
      error "no SRAM clock pin has an arrival of core_clk"
    }
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc largest {values} {
  tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]
}

# Hangs the gate on the net of the driver through the chain, and returns
# the offsets and the names of the new cells. The net is looked up from
# its driver, as removing buffers may rename it.
proc hang_gate {gate driver chain} {
  [$gate findITerm CLK] connect [output_net [[ord::get_db_block] findInst $driver]]
  set names {}
  set index 0
  foreach cell [lreverse $chain] {
    set inst [insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell $cell \
      -location [lmap value [$gate getLocation] {um $value}] -buffer_name self_test_clock_$index]
    lappend names [get_full_name $inst]
    incr index
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  list [self_test_offsets] $names
}

proc unhang_gate {gate names} {
  if {$names ne {}} {
    remove_buffers {*}$names
  }
  [$gate findITerm CLK] disconnect
}

# arrival of a rising clock at the pin, slow corner, in ns
proc slow_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc attach_self_test {} {
  set block [ord::get_db_block]
  foreach clock [get_clocks self_test_root_*] {
    delete_clock $clock
  }
  set_extraction_rules_file $::rc_rules
  set nets [buffered_nets [[$block findBTerm clk] getNet]]
  set root [driver_of [lindex $nets 1]]
  foreach gate $::self_test_gates {
    set iterm     [$gate findITerm CLK]
    set temporary [$iterm getNet]
    $iterm disconnect
    odb::dbNet_destroy $temporary

    # The trials are taken back as a whole, so that the gate is hung once
    # on a design that holds nothing of them.
    begin_trial

    # On the root's net, the arrival at the gate that would meet the mean
    # at the slow corner
    lassign [hang_gate $gate [$root getName] {}] offsets names
    set needed [expr {[slow_arrival [$gate getName]/CLK] - [lindex $offsets 0]}]
    set tried  [list [list [largest $offsets] [$root getName] {} [expr {[tcl::mathfunc::max {*}$offsets] < 0}]]]
    unhang_gate $gate $names

    # the nets of the free tree that reach the gate in time, latest first
    set candidates {}
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver eq "NULL" || $driver eq $root || [input_count $net] >= $::clock_fanout} {
        continue
      }
      set margin [expr {$needed - [slow_arrival [$driver getName]/X]}]
      if {$margin > 0} {
        lappend candidates [list $margin [$driver getName]]
      }
    }
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$::hang_candidates - 1}]] {
      set driver [lindex $candidate 1]
      lassign [hang_gate $gate $driver {}] offsets names
      unhang_gate $gate $names
      lappend tried [list [largest $offsets] $driver {} [expr {[tcl::mathfunc::max {*}$offsets] < 0}]]
      puts [format "self-test branch: %s behind %s: %s ns" [$gate getName] $driver [lmap value $offsets {format %+.3f $value}]]
    }
    set early [lsort -real -index 0 [lmap entry $tried {expr {[lindex $entry 3] ? $entry : [continue]}}]]
    if {$early ne {}} {
      set driver [lindex $early 0 1]
      foreach chain [lrange $::trim_chains 1 end] {
        lassign [hang_gate $gate $driver $chain] offsets names
        unhang_gate $gate $names
        lappend tried [list [largest $offsets] $driver $chain 0]
      }
    }

    end_trial -undo

    lassign [lindex [lsort -real -index 0 $tried] 0] miss driver chain
    lassign [hang_gate $gate $driver $chain] offsets names
    if {![within_limits $offsets]} {
      puts [format "self-test branch: at best %s ns from the mean, beyond the limits" [lmap value $offsets {format %+.3f $value}]]
      source $::rc_estimates
      return 0
    }
    puts [format "self-test branch: %s behind %s through {%s}, %.0f ps from the mean" [$gate getName] $driver \
      $chain [expr {1000 * $miss}]]
  }

  set late -Inf
  dict for {corner target} [dict get $::arrival_targets core_clk] {
    set late [expr {max($late, [mean_clock_arrival core_clk $corner] - $target)}]
  }
  source $::rc_estimates
  if {$late > $::arrival_limit - $::arrival_drift} {
    puts [format "self-test branch: core_clk stands %.0f ps late, more than a trim can meet" [expr {1000 * $late}]]
    return 0
  }
  set_propagated_clock [all_clocks]
  return 1
}

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# The tree builder's command is wrapped for one call, so that the 1.2
# stage below builds the trees, hangs the self-test branch, trims them,
# and goes on to its port budgets, repair and reports as it stands.
rename clock_tree_synthesis build_clock_trees
proc clock_tree_synthesis {args} {
  rename clock_tree_synthesis {}
  rename build_clock_trees clock_tree_synthesis
  begin_trial
  detach_self_test
  clock_tree_synthesis {*}$args
  set ::clock_tree_built 1
  if {[attach_self_test]} {
    end_trial -keep
  } else {
    end_trial -undo
    puts "self-test branch: built with the rest"
    clock_tree_synthesis {*}$args
  }
  trim_clocks
  set ::clock_tree_built 0
}

source [file join [file dirname [info script]] .. release_1_2 clock_tree.tcl]
