# ==========================================================================
# views.tcl
# Hand-off abstract, netlist, parasitics and timing model
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner    $::env(TIMING_CORNER)
set views_dir $::env(VIEWS_DIR)
set spef      $views_dir/$top.spef

if {$corner ni {slow fast}} {
  error "TIMING_CORNER is '$corner', not slow or fast"
}

# Only this corner is loaded. With two corners in one session the fast
# model takes the slow clock-to-output and hides hold misses at the top.
read_liberty [set cell_lib_$corner]
read_liberty [set sram_lib_$corner]
read_db $flow_dir/final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# --------------------------------------------------------------------------
# Netlist, parasitics and abstract
# --------------------------------------------------------------------------

# These do not depend on the corner, so the slow session writes them. The
# extraction rules hold a single model, and the fast session reads back
# the same parasitics.
if {$corner eq "slow"} {
  write_verilog -remove_cells $fill_cells $views_dir/$top.v

  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef

  # The notch is the placement blockage at the north-east corner of the die.
  set die       [$block getDieArea]
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "expected the notch as the one placement blockage, found [llength $blockages]"
  }
  set notch [[lindex $blockages 0] getBBox]
  if {[$notch xMax] != [$die xMax] || [$notch yMax] != [$die yMax]} {
    error "the placement blockage is not at the north-east corner of the die"
  }
  set l_shape [list \
    [list [um [$die xMin]] [um [$die yMin]]   [um [$die xMax]]   [um [$notch yMin]]] \
    [list [um [$die xMin]] [um [$notch yMin]] [um [$notch xMin]] [um [$die yMax]]]]

  # Metal1 to TopMetal1 belong to the block wherever it stands, so each
  # layer in use is closed over the L, and the notch stays open for the
  # demapper. The OVERLAP shape gives the top the same L.
  set box_lef $views_dir/$top.box.lef
  write_abstract_lef -bloat_occupied_layers $box_lef
  set channel [open $box_lef]
  set text    [read $channel]
  close $channel

  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
    error "no obstruction section in $box_lef"
  }
  set layers [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$section]]
  set layers [dict values $layers]
  if {$layers eq {}} {
    error "no obstructed layer in $box_lef"
  }

  set obstructions "\n  OBS\n"
  foreach layer [concat $layers OVERLAP] {
    append obstructions "    LAYER $layer ;\n"
    foreach rect $l_shape {
      append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$rect]
    }
  }
  append obstructions "  END\n"

  set channel [open $views_dir/$top.lef w]
  puts -nonewline $channel [string replace $text {*}$section $obstructions]
  close $channel
  file delete $box_lef
  puts "views: [llength $layers] layers closed over the L, notch from ([um [$notch xMin]], [um [$notch yMin]])"
}

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------

# The SDC is the functional one without set_driving_cell, because the
# model would count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

puts [format "timing %s: setup WNS %.3f, hold WNS %.3f" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

write_timing_model \
  -library_name ${top}_$corner \
  -cell_name    $top \
  $views_dir/${top}_$corner.lib
