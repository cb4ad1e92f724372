# ============================================================================
# resized.tcl
# Base cells resized by a repair stay in place
# ============================================================================

# No base cell may move. A base cell that a repair resized goes back to its
# own origin and orientation and is locked there if the larger cell fits
# inside its row and beside its neighbours. Otherwise it gets its base cell
# again, and the next round's timing shows the cost.
proc settle_resized {places} {
  set block [ord::get_db_block]
  set kept {}
  set reverted {}
  dict for {name place} $places {
    lassign $place master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    set clash 1
    foreach row [$block getRows] {
      set edge [$row getBBox]
      if {[$edge yMin] == [$box yMin] && [$edge xMin] <= [$box xMin] && [$edge xMax] >= [$box xMax]} {
        set clash 0
      }
    }
    foreach other [$block getInsts] {
      if {$clash} break
      if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
      set edge [$other getBBox]
      if {[$edge xMin] < [$box xMax] && [$edge xMax] > [$box xMin] &&
          [$edge yMin] < [$box yMax] && [$edge yMax] > [$box yMin]} {
        if {[[$other getMaster] isBlock] || [$other getPlacementStatus] in {LOCKED FIRM COVER}} {
          set clash 1
          break
        }
        if {[$other getPlacementStatus] eq "PLACED" && [dict exists $places [$other getName]]} {
          set clash 1
          break
        }
      }
    }
    if {$clash} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation $x $y
      lappend reverted $name
    } else {
      lappend kept "$name $master [[$inst getMaster] getName]"
    }
    $inst setPlacementStatus LOCKED
  }
  return [list $kept $reverted]
}
