# Cells that repair added since the grid was built get their supplies. The uplink outputs' delay
# cells are held as drawn, which global_connect respects, so they are let go for it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
