# ==========================================================================
# eco_common.tcl
# Procedures shared by the ECO stages
# ==========================================================================

# --------------------------------------------------------------------------
# Metal1 wiring
# --------------------------------------------------------------------------

# Calls command with the bottom, top, left and right of every signal wire
# and via bottom on Metal1, widened by the layer's spacing on both sides. A
# new cell placed over such a shape would break the spacing or short it.
proc foreach_metal1_shape {block command} {
  set metal1  [[ord::get_db_tech] findLayer Metal1]
  set spacing [$metal1 getSpacing]
  set walker  [odb::dbWireShapeItr]
  set shape   [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[$via getBottomLayer] ne $metal1} {
          continue
        }
      } elseif {[$shape getTechLayer] ne $metal1} {
        continue
      }
      {*}$command [$shape yMin] [$shape yMax] \
        [expr {[$shape xMin] - $spacing}] [expr {[$shape xMax] + $spacing}]
    }
  }
}
