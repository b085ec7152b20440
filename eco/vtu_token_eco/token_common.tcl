# Reset-token ECO helpers

# Clear the fill within a few microns of some cells
# Only fill there goes, so that the rest stays as it was signed off. Returns the number of cells removed.
proc clear_fill_near {insts} {
  set block [ord::get_db_block]
  set reach_x [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  set reach_y [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set windows {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
      [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
  }
  set cleared 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  return $cleared
}

# Legalize some cells with every other instance locked
# Each locked instance gets its own status back afterwards, so no frozen cell moves.
proc legalize_only {insts} {
  set moving {}
  foreach inst $insts { dict set moving $inst 1 }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $moving $inst]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      dict set held $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $held { $inst setPlacementStatus $status }
  check_placement
}

# Count the fill cells
proc fill_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} { incr count }
  }
  return $count
}
