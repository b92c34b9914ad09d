# STRIP OUTLINES
# The strips and the other macros block Metal1 to Metal4, so a clock net whose ends lie on either side of one, within
# its column, goes over it on Metal5 or round it through a gap. The tree steps keep such nets out of the tree.
set strip_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lappend strip_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / $dbu}
    }]
  }
}

# Points in microns. True where every path between them that stays within a macro's column crosses the macro.
proc across_strip {from to} {
  global strip_boxes
  lassign $from x1 y1
  lassign $to x2 y2
  foreach box $strip_boxes {
    lassign $box left foot right top
    if {min($x1, $x2) >= $left && max($x1, $x2) <= $right && min($y1, $y2) < $foot && max($y1, $y2) > $top} {
      return 1
    }
  }
  return 0
}
