# Each line memory block as {x0 y0 x1 y1} in database units: the box round its four macros, pin
# channel included. The macros are taken in name order, four to a block, as they were placed.
proc line_block_boxes { } {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if { [string match RM_IHPSG13_2P_* [[$inst getMaster] getName]] } {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  set boxes {}
  foreach group [list [lrange $names 0 3] [lrange $names 4 7]] {
    set x0 ""
    foreach name $group {
      set box [[$block findInst $name] getBBox]
      if { $x0 == "" } {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr { min($x0, [$box xMin]) }]
      set y0 [expr { min($y0, [$box yMin]) }]
      set x1 [expr { max($x1, [$box xMax]) }]
      set y1 [expr { max($y1, [$box yMax]) }]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

proc inside_box { box x y } {
  lassign $box x0 y0 x1 y1
  return [expr { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 }]
}
