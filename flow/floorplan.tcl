# ==========================================================================
# floorplan.tcl
# L outline, SRAM column, rows, tracks and pins
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries
read_verilog $netlist
link_design $top
read_sdc $sdc_file

if {![check_setup -verbose -unconstrained_endpoints]} {
  error "unconstrained endpoints"
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# --------------------------------------------------------------------------
# Sizing
# --------------------------------------------------------------------------

# Flops are counted at the area of their scan twin, because the scan stage
# swaps them after this outline is fixed. The L holds the cells at the
# target utilization plus the SRAMs with their halos, and keeps 82% of its
# bounding box.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set srams [get_cells -filter "ref_name =~ $sram_pattern"]
if {[llength $srams] != 4} {
  error "expected 4 SRAMs of $sram_pattern, found [llength $srams]"
}
set sram_master [$db findMaster [get_property [lindex $srams 0] ref_name]]
set sram_width  [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set sram_area   [expr {4 * ($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]

set outline_area [expr {$cell_area / $utilization + $sram_area}]
set box_area     [expr {$outline_area / (1.0 - $notch_width * $notch_height)}]

# The notch corner sits one margin beyond a row and a site boundary, so the
# rows below and beside it end exactly one margin short of it.
set notch_x [expr {2 * $core_margin_x + [snap [expr {$die_width * (1.0 - $notch_width) - 2 * $core_margin_x}] $site_width]}]
set notch_y [expr {2 * $core_margin_y + [snap [expr {$die_height * (1.0 - $notch_height) - 2 * $core_margin_y}] $row_height]}]

puts [format "sizing: cells %.0f um2 (flops at scan area), SRAMs with halos %.0f um2" $cell_area $sram_area]
puts [format "sizing: L %.0f um2 needed, bounding box %.0f um2" $outline_area $box_area]
puts [format "sizing: die %.2f x %.2f um fixed, notch from (%.2f, %.2f)" $die_width $die_height $notch_x $notch_y]

# --------------------------------------------------------------------------
# Die, rows and tracks
# --------------------------------------------------------------------------

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# rows beside the notch end one margin short of it
set row_end   [dbu [expr {$notch_x - $core_margin_x}]]
set row_limit [dbu [expr {$notch_y - $core_margin_y}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_limit} {
    continue
  }
  set name   [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites  [expr {($row_end - [lindex $origin 0]) / [$row getSpacing]}]
  set spacing [$row getSpacing]
  set site_object [$row getSite]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_object [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}

# --------------------------------------------------------------------------
# Notch
# --------------------------------------------------------------------------

# Nothing of the block may stand in the notch, where the modem top places
# the demapper. It gets a hard placement blockage and an obstruction on every
# layer up to the block's supply layer. TopMetal2 stays free, because it
# belongs to the top over the whole block. The obstructions start one
# minimum spacing inside the notch, so that the pins on its edge keep their
# spacing and no wire runs on the track along the edge, half in the notch.
set notch [list [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]]
odb::dbBlockage_create $block {*}$notch
set skin [dbu $notch_skin]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    [expr {[dbu $notch_x] + $skin}] [expr {[dbu $notch_y] + $skin}] [dbu $die_width] [dbu $die_height]
}

# --------------------------------------------------------------------------
# SRAM column
# --------------------------------------------------------------------------

# The branch of an SRAM is found by tracing its write data back through
# registers to the branch ports.
proc sram_branch {sram} {
  set pins [get_pins [get_full_name $sram]/A_DIN*]
  for {set level 0} {$level < 4} {incr level} {
    set starts [get_fanin -to $pins -startpoints_only -flat]
    set pins {}
    foreach start $starts {
      if {[get_property $start is_port]} {
        if {[string match br_div_* [get_full_name $start]]} {
          return diversity
        }
        if {[string match br_main_* [get_full_name $start]]} {
          return main
        }
      } else {
        lappend pins {*}[get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input && name == D"]
      }
    }
  }
  error "SRAM [get_full_name $sram] reaches no branch port"
}

set branch_srams [dict create diversity {} main {}]
foreach sram $srams {
  dict lappend branch_srams [sram_branch $sram] [sta::sta_to_db_inst $sram]
}
foreach branch {diversity main} {
  if {[llength [dict get $branch_srams $branch]] != 2} {
    error "$branch branch has [llength [dict get $branch_srams $branch]] SRAMs, expected 2"
  }
}

# Pairs face each other across their channel, diversity above main, and the
# backs of the two pairs meet across two halos.
set sram_x    [expr {$core_margin_x + ceil($sram_halo / $site_width) * $site_width}]
set div_upper [expr {$core_margin_y + floor(($die_height - 2 * $core_margin_y - $sram_halo - $sram_height) / $row_height) * $row_height}]
set div_lower [snap [expr {$div_upper - $sram_channel - $sram_height}] 0.005]
set main_upper [snap [expr {$div_lower - 2 * $sram_halo - $sram_height}] 0.005]
set main_lower [snap [expr {$main_upper - $sram_channel - $sram_height}] 0.005]
if {$main_lower - $sram_halo < $core_margin_y + 100.0} {
  error "SRAM column leaves under 100 um for the south region: lowest SRAM at $main_lower um"
}

proc compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

set placement [dict create]
foreach branch {diversity main} lower_y [list $div_lower $main_lower] upper_y [list $div_upper $main_upper] {
  lassign [lsort -command compare_names [dict get $branch_srams $branch]] lower upper
  place_macro -macro_name [$lower getName] -location [list $sram_x $lower_y] -orientation $lower_orient -exact
  place_macro -macro_name [$upper getName] -location [list $sram_x $upper_y] -orientation $upper_orient -exact
  dict set placement $branch [list [expr {$lower_y + $sram_height}] $upper_y]
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# --------------------------------------------------------------------------
# Channels
# --------------------------------------------------------------------------

# The cells on a pair's SRAM pins go into a region over the pair's channel.
# The global placer holds them there and keeps other cells out, which is
# the soft blockage that the channel needs. A soft blockage in the same place
# would leave the region no room in the placer. Clock and tie nets, and nets
# which reach more than one pair, bring no cell in.
proc channel_cells {pair} {
  set cells [dict create]
  foreach sram $pair {
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      set insts  [lmap other [$net getITerms] {$other getInst}]
      set shared [lmap inst $insts {expr {[[$inst getMaster] isBlock] && $inst ni $pair ? $inst : [continue]}}]
      if {$shared ne {}} {
        continue
      }
      foreach inst $insts {
        if {![[$inst getMaster] isBlock] && ![string match $::tie_pattern [[$inst getMaster] getName]]} {
          dict set cells [$inst getName] $inst
        }
      }
    }
  }
  return [dict values $cells]
}

foreach branch {diversity main} {
  lassign [dict get $placement $branch] bottom top
  set region [odb::dbRegion_create $block ${branch}_channel]
  odb::dbBox_create $region [dbu $sram_x] [dbu [expr {$bottom + $sram_halo}]] \
    [dbu [expr {$sram_x + $sram_width}]] [dbu [expr {$top - $sram_halo}]]
  set group [odb::dbGroup_create $region ${branch}_channel]
  foreach inst [channel_cells [dict get $branch_srams $branch]] {
    $group addInst $inst
  }
  puts "channel: $branch channel holds [llength [$group getInsts]] cells"
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Places ports in the given order along an edge, from a start coordinate
# on, each on a routing track and one micron long.
proc place_port_row {ports edge start pitch} {
  set position $start
  foreach port $ports {
    set along_x [snap $position $::track_x]
    set along_y [snap $position $::track_y]
    switch $edge {
      west {
        place_pin -pin_name $port -layer $::edge_pin_layer -location [list 0.5 $along_y] -pin_size {1.0 0.2}
      }
      notch {
        place_pin -pin_name $port -layer $::edge_pin_layer -location [list [expr {$::notch_x - 0.5}] $along_y] -pin_size {1.0 0.2}
      }
      south {
        place_pin -pin_name $port -layer $::south_pin_layer -location [list $along_x 0.5] -pin_size {0.2 1.0}
      }
    }
    set position [expr {$position + $pitch}]
  }
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# branch inputs at the channel mouths, valid between the pairs
foreach branch {diversity main} prefix {br_div_ br_main_} {
  lassign [dict get $placement $branch] bottom top
  set ports [port_names ${prefix}*]
  set start [expr {($bottom + $top) / 2.0 - ([llength $ports] - 1) * $west_pin_pitch / 2.0}]
  place_port_row $ports west $start $west_pin_pitch
}
place_port_row br_valid west [expr {$main_upper + $sram_height + $sram_halo}] 0

# equalized symbols low on the notch's inner edge
set ports [concat eq_valid [port_names eq_i*] [port_names eq_q*]]
place_port_row $ports notch [expr {$notch_y + 10.0}] $notch_pin_pitch

# The AXI slave reads most of its status words from the equalizer below the
# notch and from the detectors west of it. Its pins are centred on the
# notch's inner edge, so that the read multiplexer lies between its sources
# and no word crosses the die. Clocks, resets, test and scan come west of it.
set axi_ports {s_axi_aclk s_axi_aresetn}
foreach pattern {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} {
  foreach port [port_names $pattern] {
    if {$port ni $axi_ports} {
      lappend axi_ports $port
    }
  }
}
set axi_start [expr {$notch_x - ([llength $axi_ports] - 1) * $south_pin_pitch / 2.0}]
place_port_row $axi_ports south $axi_start $south_pin_pitch

set ports [concat clk rst_n test_mode scan_en [port_names scan_in*] [port_names scan_out*]]
place_port_row $ports south [expr {$axi_start - 20.0 - [llength $ports] * $south_pin_pitch}] $south_pin_pitch

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# --------------------------------------------------------------------------
# Save
# --------------------------------------------------------------------------

set rows_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_area [expr {$rows_area + [um [$box dx]] * [um [$box dy]]}]
}
set reached [expr {$cell_area / $rows_area}]
puts [format "utilization: %.4f of %.0f um2 of rows" $reached $rows_area]
if {$reached > $utilization + $utilization_tol} {
  error "utilization $reached exceeds $utilization by more than $utilization_tol"
}

write_db $flow_dir/floorplan.odb
