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

# --------------------------------------------------------------------------
# Cells and nets of the start layout
# --------------------------------------------------------------------------

# Cells and nets that the ECO made or changed carry the property eco_new.
proc changed {object} {
  return [expr {[odb::dbBoolProperty_find $object eco_new] ne "NULL"}]
}

# Repair may change the new cells and the changed nets alone. Every other
# cell is locked and dont_touch, and every other net dont_touch, clock nets
# included, so the start layout keeps its cells, sizes and places. The
# status, place and master of every cell are kept for the release.
proc hold_start_layout {block changed_nets} {
  set ::held_status {}
  set ::held_places {}
  set ::held_masters {}
  set ::held_insts {}
  set ::held_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set ::held_status $name [$inst getPlacementStatus]
    dict set ::held_places $name [$inst getLocation]
    if {[changed $inst]} {
      dict set ::held_masters $name [[$inst getMaster] getName]
      continue
    }
    if {[$inst getPlacementStatus] ne "NONE"} {
      $inst setPlacementStatus LOCKED
    }
    if {![$inst isDoNotTouch]} {
      lappend ::held_insts $inst
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $changed_nets [$net getName]] && [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {![$net isDoNotTouch]} {
      lappend ::held_nets $net
      $net setDoNotTouch 1
    }
  }
}

# Releases what hold_start_layout held, marks the cells that repair added,
# and returns the counts of cells added, resized and moved, with the added
# cells. A held cell that moved is an error of the stage.
proc release_start_layout {block} {
  foreach inst $::held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
  set added   {}
  set resized 0
  set moved   0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::held_status $name]} {
      $inst setPlacementStatus [dict get $::held_status $name]
      if {![dict exists $::held_masters $name] && [dict get $::held_places $name] ne [$inst getLocation]} {
        incr moved
      }
      if {[dict exists $::held_masters $name] && [dict get $::held_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
      }
      continue
    }
    odb::dbBoolProperty_create $inst eco_new 1
    lappend added $inst
  }
  return [list [llength $added] $resized $moved $added]
}
