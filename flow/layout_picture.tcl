read_db $::env(PICTURE_ODB)

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list 0 0 [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]] -width 800 \
  $::env(PICTURE_PNG)
exit
