# ==========================================================================
# scan_insert.tcl
# Swap every flop for its scan twin
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan replacement runs before the power grid, because on this kit it fails
# once the grid is built. The twin has two more pins than the flop, so the
# instance is made anew under its own name and wired as before. The clock
# gates already take scan_en in the RTL.
set scan_enable [[$block findBTerm scan_en] getNet]

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

set swapped 0
dict for {flop twin} $scan_twins {
  set twin_master [$db findMaster $twin]
  foreach cell [get_cells -quiet -filter "ref_name == $flop"] {
    set inst  [sta::sta_to_db_inst $cell]
    set name  [$inst getName]
    set group [$inst getGroup]
    set wires [lmap iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      list [[$iterm getMTerm] getName] [$iterm getNet]
    }]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin_master $name]
    foreach wire $wires {
      lassign $wire pin net
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    incr swapped
  }
}

# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

set scan_masters [dict values $scan_twins]
set others {}
foreach cell [all_registers -edge_triggered -cells] {
  set master [get_property $cell ref_name]
  if {$master ni $scan_masters && ![string match $sram_pattern $master]} {
    lappend others "[get_full_name $cell] ($master)"
  }
}
if {$others ne {}} {
  error "registers without a scan twin: [lrange $others 0 9]"
}
puts "scan: $swapped flops swapped, scan enable on [llength [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]]]] pins"

write_db $flow_dir/scan.odb
