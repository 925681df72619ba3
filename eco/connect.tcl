read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

# connection list
set new_nets {}
set connections {}
set list_file [open $::env(ECO_CONNECTIONS)]
while { [gets $list_file line] >= 0 } {
  switch -- [lindex $line 0] {
    new { lappend new_nets [lindex $line 1] }
    connect { lappend connections [lrange $line 1 3] }
    spare { }
    default { utl::error FLW 101 "unread line in $::env(ECO_CONNECTIONS): $line" }
  }
}
close $list_file

foreach name $new_nets {
  if { [$block findNet $name] != "NULL" } {
    utl::error FLW 102 "new net $name already exists"
  }
  odb::dbNet_create $block $name
}

# Pins are moved with dont_touch cleared on the instance and both nets for the moment of the
# move, since odb refuses to touch them otherwise, and set back as they were.
set changed [dict create]
set cells_before [llength [$block getInsts]]
foreach connection $connections {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 103 "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    utl::error FLW 104 "no pin $pin_name on $inst_name"
  }
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    utl::error FLW 105 "no net $net_name for $inst_name/$pin_name"
  }
  set old [$iterm getNet]
  if { $old != "NULL" && [$old getName] == $net_name } {
    continue
  }
  if { $old != "NULL" && [$old isSpecial] || [$net isSpecial] } {
    utl::error FLW 106 "$inst_name/$pin_name: supply and other special nets are not rewired"
  }

  set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if { $old != "NULL" } {
    lappend held $old [$old isDoNotTouch]
  }
  foreach { object flag } $held {
    $object setDoNotTouch 0
  }
  if { $old != "NULL" } {
    $iterm disconnect
    dict lappend changed [$old getName] [list lost $inst_name $pin_name]
  }
  $iterm connect $net
  dict lappend changed $net_name [list gained $inst_name $pin_name]
  foreach { object flag } $held {
    $object setDoNotTouch $flag
  }
}
foreach name $new_nets {
  if { ![dict exists $changed $name] } {
    utl::error FLW 107 "new net $name gets no pin"
  }
}
if { [llength [$block getInsts]] != $cells_before } {
  utl::error FLW 108 "the cell count changed"
}

# report: changed nets and moved pins
set report [open $::env(ECO_CHANGES) w]
dict for { name moves } $changed {
  puts $report "net $name [expr { $name in $new_nets ? "new" : "old" }]"
  foreach move $moves {
    lassign $move kind inst_name pin_name
    puts $report "$kind $name $inst_name $pin_name"
  }
}
close $report
utl::info FLW 109 "[llength $connections] connections, [dict size $changed] nets changed: [dict keys $changed]"

write_db $::env(ECO_PATCHED_ODB)
write_def $::env(ECO_PATCHED_DEF)
