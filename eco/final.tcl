source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_PATCHED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# wiring of the changed nets, as spliced from the base and the scratch route
set encoder [odb::new_dbWireEncoder]
set wiring [open $::env(ECO_ENCODER)]
set net ""
set nets_rewired 0
while { [gets $wiring line] >= 0 } {
  set words [split $line]
  switch -- [lindex $words 0] {
    net {
      if { $net != "" } {
        $encoder end
      }
      set net [$block findNet [lindex $words 1]]
      if { $net == "NULL" } {
        utl::error FLW 120 "no net [lindex $words 1]"
      }
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      $encoder begin [odb::dbWire_create $net]
      incr nets_rewired
    }
    path {
      if { [lindex $words 2] == "taper" } {
        utl::error FLW 121 "tapered wiring on [$net getName] is not rewritten"
      }
      $encoder newPath [$tech findLayer [lindex $words 1]] ROUTED
    }
    point { $encoder addPoint {*}[lrange $words 1 end] }
    via { $encoder addTechVia [$tech findVia [lindex $words 1]] }
    rect { $encoder addRect {*}[lrange $words 1 end] }
    default { utl::error FLW 122 "unread line in $::env(ECO_ENCODER): $line" }
  }
}
if { $net != "" } {
  $encoder end
}
close $wiring
utl::info FLW 123 "$nets_rewired nets rewired"

# flow fill of the changed layers that the new wiring would crowd
set conflicts [dict create]
set list_file [open $::env(ECO_FILLS)]
while { [gets $list_file line] >= 0 } {
  dict set conflicts [lrange $line 1 5] 1
}
close $list_file
set removed 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  set key [list [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  if { [dict exists $conflicts $key] } {
    odb::dbFill_destroy $fill
    incr removed
  }
}
if { $removed != [dict size $conflicts] } {
  utl::error FLW 124 "$removed of [dict size $conflicts] listed fill shapes found"
}
utl::info FLW 125 "$removed flow fill shapes removed"

# antennas on the changed nets
set violations 0
set changes [open $::env(ECO_CHANGES)]
while { [gets $changes line] >= 0 } {
  if { [lindex $line 0] == "net" } {
    incr violations [check_antennas -net [lindex $line 1]]
  }
}
close $changes
utl::info FLW 126 "antenna violations on the changed nets: $violations"
if { $violations > 0 } {
  utl::error FLW 127 "antenna violations on the changed nets"
}

# database, DEF and netlist as the flow writes them, then parasitics
write_db $::env(ECO_FINAL)/6_final.odb
deleteRoutingObstructions
write_def $::env(ECO_FINAL)/6_final.def
write_verilog $::env(ECO_FINAL)/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_FINAL)/6_final.spef
