set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set die [$block getDieArea]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set die_y1 [expr { [$die yMax] / double($dbu) }]

set halo 20.0
set pin_channel 100.0
set west_setback 60.0
set site_x 0.48
set row_y 3.78

# macros by master and instance name
proc find_macros { master_pattern name_pattern } {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $master_pattern [[$inst getMaster] getName]]
         && [string match $name_pattern [$inst getName]] } {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc macro_width { inst } {
  return [expr { [[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc macro_height { inst } {
  return [expr { [[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# lower left corner on the placement grid, rounded towards the core's inside
proc snap { value origin pitch direction } {
  set steps [expr { ($value - $origin) / $pitch }]
  if { $direction > 0 } {
    set steps [expr { ceil($steps - 1e-6) }]
  } else {
    set steps [expr { floor($steps + 1e-6) }]
  }
  return [expr { $origin + $steps * $pitch }]
}

proc place_at { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

proc keep_out { x0 y0 x1 y1 } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { $x1 - $x0 <= 0 || $y1 - $y0 <= 0 } {
    return
  }
  odb::dbBlockage_create [ord::get_db_block] \
    [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
}

set line_memories [find_macros RM_IHPSG13_2P_1024x32* *u_line_mem*]
set comb_memories [find_macros RM_IHPSG13_1P_64x64* *u_comb_mem*]
set analog [find_macros nerine_analog *u_analog]
if { [llength $line_memories] != 8 || [llength $comb_memories] != 2 || [llength $analog] != 1 } {
  utl::error FLW 10 "expected 8 line memories, 2 comb memories and the analog block"
}

# A block is two rows of two line memories whose pin edges face a shared channel. The lower row is
# mirrored so that its pins face north, and each row's memories stand one halo apart.
proc place_line_block { memories x0 y0 } {
  upvar halo halo pin_channel pin_channel site_x site_x row_y row_y core_y0 core_y0
  set width [macro_width [lindex $memories 0]]
  set height [macro_height [lindex $memories 0]]
  set step [snap [expr { $width + $halo }] 0 $site_x 1]
  set upper_y [snap [expr { $y0 + $height + $pin_channel }] $core_y0 $row_y 1]
  place_at [lindex $memories 0] $x0 $y0 MX
  place_at [lindex $memories 1] [expr { $x0 + $step }] $y0 MX
  place_at [lindex $memories 2] $x0 $upper_y R0
  place_at [lindex $memories 3] [expr { $x0 + $step }] $upper_y R0

  # halos on the edges without pins, and between the memories of a row
  set x1 [expr { $x0 + $step + $width }]
  set y1 [expr { $upper_y + $height }]
  keep_out [expr { $x0 - $halo }] [expr { $y0 - $halo }] [expr { $x1 + $halo }] $y0
  keep_out [expr { $x0 - $halo }] $y1 [expr { $x1 + $halo }] [expr { $y1 + $halo }]
  keep_out [expr { $x0 - $halo }] $y0 $x0 $y1
  keep_out $x1 $y0 [expr { $x1 + $halo }] $y1
  keep_out [expr { $x0 + $width }] $y0 [expr { $x0 + $step }] [expr { $y0 + $height }]
  keep_out [expr { $x0 + $width }] $upper_y [expr { $x0 + $step }] $y1
  return [list $x0 $y0 $x1 $y1]
}

set line_width [macro_width [lindex $line_memories 0]]
set line_height [macro_height [lindex $line_memories 0]]
set block_width [expr { [snap [expr { $line_width + $halo }] 0 $site_x 1] + $line_width }]
set block_height [expr { [snap [expr { $line_height + $pin_channel }] 0 $row_y 1] + $line_height }]

# southeast block, flush with the core's east and south edges
set southeast_x [snap [expr { $core_x1 - $block_width }] $core_x0 $site_x -1]
place_line_block [lrange $line_memories 0 3] $southeast_x $core_y0

# northwest block, flush with the north edge and set in from the west edge for the adc input registers
set northwest_x [snap [expr { $core_x0 + $west_setback }] $core_x0 $site_x 1]
set northwest_y [snap [expr { $core_y1 - $block_height }] $core_y0 $row_y -1]
set northwest [place_line_block [lrange $line_memories 4 7] $northwest_x $northwest_y]

# Comb memories side by side under the northwest block, flush with its west edge and sharing one
# halo with it, pins south to the integrators. The band below the row stays open from the west edge
# to the east, so that the comb's select nets need not detour round the row.
set comb_width [macro_width [lindex $comb_memories 0]]
set comb_height [macro_height [lindex $comb_memories 0]]
set comb_step [snap [expr { $comb_width + $halo }] 0 $site_x 1]
set comb_x [lindex $northwest 0]
set comb_y [snap [expr { [lindex $northwest 1] - $halo - $comb_height }] $core_y0 $row_y -1]
place_at [lindex $comb_memories 0] $comb_x $comb_y R0
place_at [lindex $comb_memories 1] [expr { $comb_x + $comb_step }] $comb_y R0
set comb_x1 [expr { $comb_x + $comb_step + $comb_width }]
set comb_y1 [expr { $comb_y + $comb_height }]
keep_out [expr { $comb_x - $halo }] $comb_y1 [expr { $comb_x1 + $halo }] [expr { $comb_y1 + $halo }]
keep_out [expr { $comb_x - $halo }] $comb_y $comb_x $comb_y1
keep_out [expr { $comb_x + $comb_width }] $comb_y [expr { $comb_x + $comb_step }] $comb_y1
keep_out $comb_x1 $comb_y [expr { $comb_x1 + $halo }] $comb_y1

# The analog team keeps the die's northeast corner, a quarter of its width and a third of its
# height. Its block fills that corner inside the core, pins south to the logic, and the corner is
# the keep-out. The corner's lower edge is rounded up to the manufacturing grid.
set analog [lindex $analog 0]
set corner_x [expr { 0.75 * $die_x1 }]
set corner_y [expr { ceil($die_y1 * 2.0 / 3.0 / 0.005 - 1e-6) * 0.005 }]
if { abs([macro_width $analog] - ($core_x1 - $corner_x)) > 0.001
     || abs([macro_height $analog] - ($core_y1 - $corner_y)) > 0.001 } {
  utl::error FLW 11 [format "analog view %.3f x %.3f um does not fill the corner %.3f x %.3f um" \
    [macro_width $analog] [macro_height $analog] [expr { $core_x1 - $corner_x }] \
    [expr { $core_y1 - $corner_y }]]
}
place_at $analog $corner_x $corner_y R0
keep_out $corner_x $corner_y $core_x1 $core_y1

# The block's own TopMetal1 carries its supply bars, so the core's TopMetal1 straps stop at its
# edge and the TopMetal2 straps above reach down to the bars.
set analog_box [$analog getBBox]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
  [$analog_box xMin] [$analog_box yMin] [$analog_box xMax] [$analog_box yMax]


# memory tie cells
# Neighbouring constant pins of a macro share one tie cell, up to the Liberty's fanout limit of 8,
# because the floorplan's tie repair gives every pin its own and the macros' bit masks and delay
# selects would take over a thousand.
set tie_fanout 8
set ties_removed 0
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  set tied [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [llength [$net getITerms]] != 2 } {
      continue
    }
    foreach other [$net getITerms] {
      set tie_master [[[$other getInst] getMaster] getName]
      if { [string match sg13g2_tie* $tie_master] && [$other isOutputSignal] } {
        set box [$iterm getBBox]
        dict lappend tied $tie_master [list [expr { [$box xMin] + [$box yMin] }] $iterm $other]
      }
    }
  }
  dict for {tie_master pins} $tied {
    set pins [lsort -integer -index 0 $pins]
    for { set first 0 } { $first < [llength $pins] } { incr first $tie_fanout } {
      set group [lrange $pins $first [expr { $first + $tie_fanout - 1 }]]
      set shared_net [[lindex $group 0 2] getNet]
      foreach entry [lrange $group 1 end] {
        lassign $entry position iterm tie_iterm
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $shared_net
        odb::dbInst_destroy [$tie_iterm getInst]
        odb::dbNet_destroy $old_net
        incr ties_removed
      }
    }
  }
}
utl::info FLW 12 "$ties_removed macro tie cells merged into their neighbours'"
