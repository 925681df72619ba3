source $::env(FLOW_SCRIPTS)/pad_order.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# signal pads are found through their port, supply pads by master
set signal_pad [dict create]
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      dict set signal_pad [$bterm getName] [[$iterm getInst] getName]
    }
  }
}
set supply_master [dict create IOVss sg13g2_IOPadIOVss IOVdd sg13g2_IOPadIOVdd VSS sg13g2_IOPadVss VDD sg13g2_IOPadVdd]
set supply_pads [dict create]
dict for {kind master} $supply_master {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend names [$inst getName]
    }
  }
  dict set supply_pads $kind [lsort -dictionary $names]
}

# A supply pad whose name carries its slot (edge letter and position, as u_pad_w03_vdd) goes
# there; any other pad of the same kind serves as well, since they share the net.
proc pad_instance { name row index } {
  upvar signal_pad signal_pad supply_pads supply_pads
  if { [dict exists $supply_pads $name] } {
    set names [dict get $supply_pads $name]
    if { [llength $names] == 0 } {
      utl::error FLW 1 "no $name pad left for the ring"
    }
    set slot [format "_%s%02d_" [string tolower [string index $row 3]] $index]
    set pick [lsearch -glob $names "*$slot*"]
    if { $pick < 0 } {
      set pick 0
    }
    dict set supply_pads $name [lreplace $names $pick $pick]
    return [lindex $names $pick]
  }
  if { ![dict exists $signal_pad $name] } {
    utl::error FLW 2 "port $name has no pad"
  }
  return [dict get $signal_pad $name]
}

# io rows outside the seal ring and bond pads
set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
set io_length $::env(IO_LENGTH)
set pad_width $::env(IO_WIDTH)

add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# Each edge is cut into equal slots with a pad centred in each, so every pad has a filler on both
# sides. On an edge with a gap the pads are packed at the closest pitch from both ends instead.
set die [$block getDieArea]
set edge_start [expr { $io_offset + $io_length }]
set edge_length(IO_WEST) [expr { [$die dy] / $dbu - 2 * $edge_start }]
set edge_length(IO_EAST) $edge_length(IO_WEST)
set edge_length(IO_SOUTH) [expr { [$die dx] / $dbu - 2 * $edge_start }]
set edge_length(IO_NORTH) $edge_length(IO_SOUTH)
set packed_pitch [expr { $pad_width + 2 }]

foreach row {IO_WEST IO_SOUTH IO_EAST IO_NORTH} {
  set gap [lsearch -exact $pad_order($row) gap]
  set names [lsearch -all -inline -not -exact $pad_order($row) gap]
  set count [llength $names]
  set slot [expr { double($edge_length($row)) / $count }]
  if { $slot < $packed_pitch } {
    utl::error FLW 3 "$row: $count pads need [expr { $count * $packed_pitch }] um, the edge has $edge_length($row) um"
  }
  set index 0
  foreach name $names {
    if { $gap < 0 } {
      set location [expr { round($edge_start + ($index + 0.5) * $slot - $pad_width / 2.0) }]
    } elseif { $index < $gap } {
      set location [expr { $edge_start + 1 + $index * $packed_pitch }]
    } else {
      set location [expr { $edge_start + $edge_length($row) - 1 - $pad_width - ($count - 1 - $index) * $packed_pitch }]
    }
    place_pad -row $row -location $location [pad_instance $name $row $index]
    incr index
  }
}

dict for {kind names} $supply_pads {
  if { [llength $names] > 0 } {
    utl::error FLW 4 "$kind pads left over: $names"
  }
}

place_corners sg13g2_Corner

set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}

connect_by_abutment

# bond pads outside the pad cells, as the platform's pad script places them
place_bondpad -bond $::env(IO_BONDPAD_NAME) [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] \
  -offset "5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]"

remove_io_rows

# The uplink outputs' delay stages belong to the design and must outlast the removal of the
# synthesis buffers that follows this script. They are found by name, since the technology
# mapper also takes delay cells as buffers.
set output_delays 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_dlygate* [[$inst getMaster] getName]]
       && [string match *delay.u_stage* [$inst getName]] } {
    $inst setDoNotTouch 1
    incr output_delays
  }
}
if { $output_delays != 27 } {
  utl::error FLW 5 "expected 27 uplink output delay cells, found $output_delays"
}
