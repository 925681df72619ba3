# Rows that keep-outs cover wholly are removed before the grid is built, because their rail pieces
# get a via only where a strap happens to cross them and otherwise float (PSM-0069). A row counts as
# covered when the keep-outs together cover it, since a piece in a memory gap lies partly in the
# gap's keep-out and partly in the block's outer halo.
set block [ord::get_db_block]
set keep_outs {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc covered { x0 y0 x1 y1 rects } {
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach rect $rects {
    lassign $rect a0 b0 a1 b1
    foreach x [list $a0 $a1] {
      if { $x > $x0 && $x < $x1 } {
        lappend xs $x
      }
    }
    foreach y [list $b0 $b1] {
      if { $y > $y0 && $y < $y1 } {
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
      set x [expr { ([lindex $xs $i] + [lindex $xs $i+1]) / 2.0 }]
      set y [expr { ([lindex $ys $j] + [lindex $ys $j+1]) / 2.0 }]
      set inside 0
      foreach rect $rects {
        lassign $rect a0 b0 a1 b1
        if { $a0 <= $x && $x <= $a1 && $b0 <= $y && $y <= $b1 } {
          set inside 1
          break
        }
      }
      if { !$inside } {
        return 0
      }
    }
  }
  return 1
}

set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [covered [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keep_outs] } {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 13 "$removed rows inside keep-outs removed"
