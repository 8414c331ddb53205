# ==========================================================================
# congestion.tcl
# Global-route usage and capacity of every gcell
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set gcell_file $::env(PICTURE_GCELLS)
file delete -force $gcell_file

load_stage_corners clock_tree

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# The first global route of the route stage is repeated on the clock-tree
# database with the same adjustments. The database is never written back.
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

# --------------------------------------------------------------------------
# Gcells
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "global route left no gcell grid"
}

lassign [split $signal_layers -] bottom top
set levels [list [[$tech findLayer $bottom] getRoutingLevel] [[$tech findLayer $top] getRoutingLevel]]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= [lindex $levels 0] && $level <= [lindex $levels 1]} {
    lappend layers $layer
  }
}
if {[llength $layers] == 0} {
  error "no routing layer in $signal_layers"
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edges_x [concat [$grid getGridX] [$die xMax]]
set edges_y [concat [$grid getGridY] [$die yMax]]

# Usage counts the routed wires together with the blockages and the tracks
# held back by the layer adjustments, so an open gcell is never below its
# adjustment.
set out [open $gcell_file.tmp w]
set header {x1 y1 x2 y2}
foreach layer $layers {
  lappend header "[$layer getName]_usage" "[$layer getName]_capacity"
}
puts $out [join $header "\t"]

set capacity_total 0
for {set column 0} {$column < [llength $edges_x] - 1} {incr column} {
  for {set row 0} {$row < [llength $edges_y] - 1} {incr row} {
    set fields [list \
      [expr {[lindex $edges_x $column] / double($dbu)}] \
      [expr {[lindex $edges_y $row] / double($dbu)}] \
      [expr {[lindex $edges_x [expr {$column + 1}]] / double($dbu)}] \
      [expr {[lindex $edges_y [expr {$row + 1}]] / double($dbu)}]]
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $column $row]
      lappend fields [$grid getUsage $layer $column $row] $capacity
      set capacity_total [expr {$capacity_total + $capacity}]
    }
    puts $out [join $fields "\t"]
  }
}
close $out

if {$capacity_total <= 0} {
  error "the gcell grid holds no capacity"
}
file rename -force $gcell_file.tmp $gcell_file
puts "gcells: [expr {[llength $edges_x] - 1}] x [expr {[llength $edges_y] - 1}] on [llength $layers] layers to $gcell_file"
