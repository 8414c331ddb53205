# ==========================================================================
# floorplan.tcl
# Release 1.3 floorplan with the memory self-test placed
# ==========================================================================

# The self-test adds some 21,000 um2 of cells on the fixed outline, which
# takes the rows past the 1.2 bound of 55%. Release 1.3 alone is taken up
# to the bound below, which holds only while its global route leaves no
# gcell edge short of tracks; the route stage stops on such an edge.
set utilization_max_1_3 0.57

if {[catch {source [file join [file dirname [info script]] .. release_1_2 floorplan.tcl]} message]} {
  if {![regexp {^utilization (\S+) exceeds the bound} $message -> reached]} {
    error $message
  }
  if {$reached > $utilization_max_1_3} {
    error "utilization $reached exceeds the 1.3 bound of $utilization_max_1_3 on the 1.0 outline"
  }
  puts [format "utilization: %.4f, over the 1.2 bound and within %.2f" $reached $utilization_max_1_3]
}

# --------------------------------------------------------------------------
# Self-test settings
# --------------------------------------------------------------------------

# Only the first register stage of each compare joins a channel, since
# the channel must also take the hold cells of the SRAM inputs: with the
# fail records there as well it filled to 80% after the clock tree, and
# hold repair on the write data failed. The records follow the sequencer.
set mbist_instance $::env(MBIST_INSTANCE)
set compare_stages 1
set mbist_density  0.50
set channel_fill   0.60

# --------------------------------------------------------------------------
# SRAM pin edges
# --------------------------------------------------------------------------

proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The side of a macro that holds all its signal pins, from the placed pin
# shapes
proc pin_edge {macro} {
  lassign [box_of $macro] left bottom right top
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pins [box_of $iterm]
    }
  }
  set reach [dbu 1.0]
  foreach {edge test} {
    south {[lindex $pin 1] - $bottom <= $reach}
    north {$top - [lindex $pin 3] <= $reach}
    west  {[lindex $pin 0] - $left <= $reach}
    east  {$right - [lindex $pin 2] <= $reach}
  } {
    set all 1
    foreach pin $pins {
      if {![expr $test]} {
        set all 0
        break
      }
    }
    if {$all} {
      return $edge
    }
  }
  error "the signal pins of [$macro getName] lie on no single edge"
}

# The channel region that the macro's pin edge faces
proc facing_region {macro edge} {
  lassign [box_of $macro] left bottom right top
  set best     "NULL"
  set distance Inf
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$x2 <= $left || $x1 >= $right} {
        continue
      }
      set gap [switch $edge {
        south {expr {$y2 <= $bottom ? $bottom - $y2 : Inf}}
        north {expr {$y1 >= $top ? $y1 - $top : Inf}}
        default {expr {Inf}}
      }]
      if {$gap < $distance} {
        set best     $region
        set distance $gap
      }
    }
  }
  if {$best eq "NULL"} {
    error "no channel region faces the $edge pin edge of [$macro getName]"
  }
  return $best
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set channels [dict create]
foreach macro $macros {
  set edge   [pin_edge $macro]
  set region [facing_region $macro $edge]
  dict set channels $macro $region
  puts "mbist: [$macro getName] has its pins on the $edge edge, facing [$region getName]"
}

# --------------------------------------------------------------------------
# Compare of each bank
# --------------------------------------------------------------------------

set registers [concat [dict keys $scan_twins] [dict values $scan_twins]]

proc is_register {inst} {
  expr {[[$inst getMaster] getName] in $::registers}
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The cells of the self-test that a macro's read data reaches, through
# the given number of register stages. Cells that two macros reach are
# shared and left out.
proc read_cone {macro prefix stages} {
  set cone {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set next {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match ${prefix}.* [$inst getName]] || [info exists seen($inst)]} {
          continue
        }
        set seen($inst) 1
        lappend cone $inst
        if {[is_register $inst]} {
          lappend next {*}[output_nets $inst]
        } else {
          lappend nets {*}[output_nets $inst]
        }
      }
    }
    set nets $next
  }
  return $cone
}

set mbist_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ${mbist_instance}.* [$inst getName]] && ![$master isBlock] && ![string match $tie_pattern [$master getName]]} {
    lappend mbist_cells $inst
  }
}
if {$mbist_cells eq {}} {
  error "no cell of $mbist_instance in the netlist"
}

array set reach_count {}
foreach macro $macros {
  set cone($macro) [read_cone $macro $mbist_instance $compare_stages]
  foreach inst $cone($macro) {
    incr reach_count($inst)
  }
}

# --------------------------------------------------------------------------
# Compare placement
# --------------------------------------------------------------------------

# The read data leaves the macro 5.25 ns after its clock at the slow
# corner and spreads over the macro's whole width, so the compare of each
# bank joins the channel region that its macro's pin edge faces, beside
# its read data pins and the datapath's read registers. Cells that the
# floorplan already put there stay.
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

foreach macro $macros {
  set group [lindex [[dict get $channels $macro] getGroups] 0]
  set joined 0
  foreach inst $cone($macro) {
    if {$reach_count($inst) > 1 || [$inst getGroup] ne "NULL" || [string match $tie_pattern [[$inst getMaster] getName]]} {
      continue
    }
    $group addInst $inst
    incr joined
  }
  puts "mbist: compare of [$macro getName], [llength $cone($macro)] cells, $joined join [$group getName]"
}

foreach region [lsort -unique [dict values $channels]] {
  set group [lindex [$region getGroups] 0]
  set box   [lindex [$region getBoundaries] 0]
  set area  [expr {[um [$box dx]] * [um [$box dy]]}]
  set fill  [expr {[cell_area [$group getInsts]] / $area}]
  puts [format "mbist: %s holds %d cells, %.1f%% of its %.0f um2" [$group getName] [llength [$group getInsts]] \
    [expr {100.0 * $fill}] $area]
  if {$fill > $channel_fill} {
    error "[$group getName] is filled beyond [expr {round(100 * $channel_fill)}]%"
  }
}

# --------------------------------------------------------------------------
# Synchronizer placement
# --------------------------------------------------------------------------

# rst_n enters the core reset synchronizer and the self-test's own, and
# s_axi_aresetn the AXI slave's and the self-test's own. Left to the
# placer, the self-test's stages joined the sequencer and the core reset's
# first stage followed the gate that takes the hold from the sequencer, so
# that stages on the free clock stood hundreds of microns from their
# input, from each other and from the clock port. Every stage of an input
# goes in a region at its pin, as the 1.2 core reset did, and only the
# synchronized outputs and the hold travel.
set synchronizer_density 0.50
set synchronizer_side    20.0

proc register_loads {net pin} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq $pin} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# The first stages on the input's net, the registers that they feed
# directly or through one gate, and the test bypass that selects between
# the input and a last stage
proc synchronizer_cells {port} {
  set net   [[$::block findBTerm $port] getNet]
  set cells {}
  foreach first [register_loads $net D] {
    lappend cells $first
    foreach next [output_nets $first] {
      foreach iterm [$next getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst eq $first} {
          continue
        }
        if {[is_register $inst]} {
          lappend cells $inst
        } else {
          foreach gated [output_nets $inst] {
            foreach second [register_loads $gated D] {
              lappend cells $inst $second
            }
          }
        }
      }
    }
  }
  foreach cell $cells {
    foreach output [output_nets $cell] {
      foreach iterm [$output getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [is_register $inst] || $inst in $cells} {
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] eq $net} {
            lappend cells $inst
          }
        }
      }
    }
  }
  lsort -unique -command compare_names $cells
}

set core [$block getCoreArea]
foreach port $async_inputs {
  set cells [synchronizer_cells $port]
  if {$cells eq {}} {
    error "no synchronizer stage on $port"
  }
  set pin    [box_of [lindex [[$block findBTerm $port] getBPins] 0]]
  set side   [dbu [snap [expr {max($synchronizer_side, sqrt([cell_area $cells] / $synchronizer_density))}] $site_width]]
  set left   [expr {([lindex $pin 0] + [lindex $pin 2]) / 2 - $side / 2}]
  set region [odb::dbRegion_create $block ${port}_synchronizers]
  odb::dbBox_create $region $left [$core yMin] [expr {$left + $side}] [expr {[$core yMin] + $side}]
  set group [odb::dbGroup_create $region ${port}_synchronizers]
  foreach inst $cells {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  puts [format "synchronizers: %d cells of %s at its pin: %s" [llength [$group getInsts]] $port \
    [join [lmap inst [$group getInsts] {$inst getName}] {, }]]
}

# --------------------------------------------------------------------------
# Sequencer placement
# --------------------------------------------------------------------------

# The sequencer drives one address, data and enable bus to the pins of
# all four macros, which face the two channels, and the AXI slave reads
# its registers. It goes in a square against the east side of the SRAM
# column, midway between the channel centres, so that each bus reaches
# both channels alike. The square's side follows from the area.
set sequencer {}
foreach inst $mbist_cells {
  if {[$inst getGroup] eq "NULL"} {
    lappend sequencer $inst
  }
}

set column_right -Inf
set centres {}
foreach macro $macros {
  set column_right [expr {max($column_right, [lindex [box_of $macro] 2])}]
  set box [lindex [[dict get $channels $macro] getBoundaries] 0]
  lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
}
set middle [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2}]
set side   [dbu [snap [expr {sqrt([cell_area $sequencer] / $mbist_density)}] $site_width]]
set left   [expr {$column_right + [dbu $sram_halo]}]
set bottom [expr {$middle - $side / 2}]

set region [odb::dbRegion_create $block mbist_sequencer]
odb::dbBox_create $region $left $bottom [expr {$left + $side}] [expr {$bottom + $side}]
set group [odb::dbGroup_create $region mbist_sequencer]
foreach inst $sequencer {
  $group addInst $inst
}
puts [format "mbist: sequencer of %d cells, %.0f um2, in %.2f x %.2f um from (%.2f, %.2f)" [llength $sequencer] \
  [cell_area $sequencer] [um $side] [um $side] [um $left] [um $bottom]]

write_db $flow_dir/floorplan.odb
