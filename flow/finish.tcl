# ==========================================================================
# finish.tcl
# Final database, DEF and netlist for sign-off
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage_corners eco

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check_placement -verbose

set antennas [check_antennas -report_file $flow_dir/antenna_final.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations"
}

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not connected"
  }
}

# The router's timer lists an input port that drives nothing among the
# unconstrained endpoints once its input delay has a reference pin. Such
# ports are passed over, every other endpoint fails.
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $report "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0} {
    continue
  }
  lappend unconstrained $name
}
if {$unconstrained ne {}} {
  error "unconstrained endpoints: [lrange $unconstrained 0 9]"
}

if {![check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]} {
  error "clocks or loops fail the constraint checks"
}

# --------------------------------------------------------------------------
# Save
# --------------------------------------------------------------------------

# The netlist leaves out the fill cells, which have no logic.
write_db      $flow_dir/final.odb
write_def     $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/final.v
