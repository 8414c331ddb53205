# ==========================================================================
# handoff_top.tcl
# Minimal top placed and routed around the block
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(VIEWS_DIR)
set check_dir $::env(HANDOFF_DIR)
set block_lef $::env(HANDOFF_LEF)

read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_liberty $cell_lib_slow
read_liberty $views_dir/${top}_slow.lib
read_verilog $check_dir/top.v
link_design handoff_top

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The block sits 100 tracks in from the west and south edges and 10 rows
# up, so its pins stay on the top's tracks and rows, and as far in from
# the east and north edges.
set master     [$db findMaster $top]
set offset_x   [expr {100 * $track_x}]
set offset_y   [expr {10 * $row_height}]
set die_width  [expr {[um [$master getWidth]] + 2 * $offset_x}]
set die_height [expr {[um [$master getHeight]] + 2 * $offset_y}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

set instance [$block findInst u_block]
$instance setOrigin [dbu $offset_x] [dbu $offset_y]
$instance setPlacementStatus FIRM

# The L is the block's OVERLAP shape, and the notch the rest of its box,
# right of the upper arm and above the lower one.
set l_boxes {}
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getType] eq "OVERLAP"} {
    lappend l_boxes [list [expr {[$obstruction xMin] + [dbu $offset_x]}] [expr {[$obstruction yMin] + [dbu $offset_y]}] \
                          [expr {[$obstruction xMax] + [dbu $offset_x]}] [expr {[$obstruction yMax] + [dbu $offset_y]}]]
  }
}
if {[llength $l_boxes] != 2} {
  error "$block_lef gives [llength $l_boxes] OVERLAP boxes, not the two of an L"
}
set box [$instance getBBox]
set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
foreach l_box $l_boxes {
  lassign $l_box x0 y0 x1 y1
  if {$y1 == [$box yMax]} {
    lset notch 0 [expr {max([lindex $notch 0], $x1)}]
  }
  if {$x1 == [$box xMax]} {
    lset notch 1 [expr {max([lindex $notch 1], $y1)}]
  }
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
if {$notch_x0 >= $notch_x1 || $notch_y0 >= $notch_y1} {
  error "the OVERLAP shape of $block_lef leaves no notch"
}
puts [format "handoff top: die %.2f x %.2f um, notch (%.2f %.2f) to (%.2f %.2f)" $die_width $die_height \
  [um $notch_x0] [um $notch_y0] [um $notch_x1] [um $notch_y1]]

# The top's own cells take rows in the notch alone. The rows keep a row
# height off both edges of the L, so that the rails along them stay clear
# of the block's obstruction.
set row_height_dbu [dbu $row_height]
set site_width_dbu [dbu $site_width]
set site_object    [[lindex [$block getRows] 0] getSite]
set row_x0 [expr {$notch_x0 + $row_height_dbu - [dbu $core_margin_x]}]
set row_x0 [expr {[dbu $core_margin_x] + int(ceil(double($row_x0) / $site_width_dbu)) * $site_width_dbu}]
set row_y0 [expr {$notch_y0 + $row_height_dbu}]
set sites  [expr {($notch_x1 - $row_x0) / $site_width_dbu}]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set rows 0
set row_orients {}
for {set y $row_y0} {$y + $row_height_dbu <= $notch_y1} {incr y $row_height_dbu} {
  set orient [expr {($y - [dbu $core_margin_y]) / $row_height_dbu % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block notch_row_$rows $site_object $row_x0 $y $orient HORIZONTAL $sites $site_width_dbu
  lappend row_orients $orient
  incr rows
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# The demapper's outputs leave on the west edge beside the upper arm of the
# L, so their wires cross the block on TopMetal2.
set demapper_ports [get_ports dm_*]
set band_low  [expr {[um $notch_y0] + 20.0}]
set band_high [expr {[um $notch_y1] - 20.0}]
set_io_pin_constraint -pin_names $demapper_ports -region left:$band_low-$band_high
place_pins -hor_layers $edge_pin_layer -ver_layers $south_pin_layer

# --------------------------------------------------------------------------
# Supply
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# TopMetal2 straps cross the whole die and join the block's TopMetal1
# stripes, as the modem top is to do.
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.00 -pitch 50.0  -offset 12.5 -spacing 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 5.00 -pitch 100.0 -offset 20.0 -spacing 45.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name block -macro -instances u_block -voltage_domains Core
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2
source $rc_estimates
# The router's global placer and legalizer close the block's whole box,
# notch and all, so each cell is put on a row of the notch beside the
# block pin that it takes, one cell to a row, and the placement is then
# checked as the top's own.
set start_x [expr {$row_x0 + int(ceil(double([dbu 10.0]) / $site_width_dbu)) * $site_width_dbu}]
set taken   {}
foreach inst [$block getInsts] {
  if {$inst eq $instance} {
    continue
  }
  set pin_y ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $instance} {
        set pin_y [[$other getBBox] yMin]
      }
    }
  }
  if {$pin_y eq ""} {
    error "[$inst getName] takes no pin of the block"
  }
  set row_index [expr {max(0, ($pin_y - $row_y0) / $row_height_dbu)}]
  while {$row_index in $taken} {
    incr row_index
  }
  if {$row_index >= $rows} {
    error "no free row in the notch for [$inst getName]"
  }
  lappend taken $row_index
  $inst setOrient [lindex $row_orients $row_index]
  $inst setLocation $start_x [expr {$row_y0 + $row_index * $row_height_dbu}]
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set outside {}
foreach inst [$block getInsts] {
  if {$inst eq $instance} {
    continue
  }
  set cell_box [$inst getBBox]
  if {[$cell_box xMin] < $notch_x0 || [$cell_box yMin] < $notch_y0 ||
      [$cell_box xMax] > $notch_x1 || [$cell_box yMax] > $notch_y1} {
    lappend outside [$inst getName]
  }
}
if {$outside ne {}} {
  error "cells outside the notch: [join [lrange $outside 0 4] {, }]"
}
puts "handoff top: [expr {[llength [$block getInsts]] - 1}] cells placed in the notch, $rows rows"

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

global_route -congestion_report_file $check_dir/top_congestion.rpt
detailed_route -output_drc $check_dir/top_drc.rpt

set channel [open $check_dir/top_drc.rpt]
set report  [read $channel]
close $channel
set violations [regexp -all -line {^\s*violation type:} $report]
if {$violations > 0} {
  error "the router leaves $violations violations, listed in $check_dir/top_drc.rpt"
}

set opens [check_wiring]
if {$opens != 0} {
  error "the top's wiring has $opens opens or dead ends"
}

# The antenna check counts the gate and diffusion areas that the abstract
# gives each block pin.
set antennas [check_antennas -report_file $check_dir/top_antenna.rpt]
if {$antennas != 0} {
  error "the top has $antennas antenna violations, listed in $check_dir/top_antenna.rpt"
}

# --------------------------------------------------------------------------
# TopMetal2 over the block
# --------------------------------------------------------------------------

# Signal wires and supply straps whose TopMetal2 shapes lie over the L.
proc over_l {shape_box} {
  foreach l_box $::l_boxes {
    lassign $l_box x0 y0 x1 y1
    if {[$shape_box xMin] < $x1 && [$shape_box xMax] > $x0 && [$shape_box yMin] < $y1 && [$shape_box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

set top_metal [$tech findLayer TopMetal2]
set shapes    [odb::new_dbWireShapeItr]
set shape     [odb::new_dbShape]
set signal_nets   {}
set supply_straps {}
set supply_vias   {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![over_l $shape]} {
          continue
        }
        if {![$shape isVia]} {
          if {[$shape getTechLayer] eq $top_metal} {
            dict incr supply_straps [$net getName]
          }
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {$via ne "NULL" && [$via getTopLayer] eq $top_metal} {
          dict incr supply_vias [$net getName]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {![$shape isVia] && [$shape getTechLayer] eq $top_metal && [over_l $shape]} {
      dict set signal_nets [$net getName] 1
    }
  }
}
puts [format "handoff top: TopMetal2 over the L on %d signal nets; straps and vias to the block's stripes: %s" \
  [dict size $signal_nets] [join [lmap net {VDD VSS} {
    format "%s %d and %d" $net [expr {[dict exists $supply_straps $net] ? [dict get $supply_straps $net] : 0}] \
      [expr {[dict exists $supply_vias $net] ? [dict get $supply_vias $net] : 0}]}] ", "]]
if {[dict size $signal_nets] == 0 || [dict size $supply_straps] != 2 || [dict size $supply_vias] != 2} {
  error "TopMetal2 does not cross the block on signal wires and on straps joined to both supplies"
}

write_def $check_dir/top.def
puts "handoff top: routed with no violations"
