# One round of the post-route ECO: repair on the extracted wires, then an incremental route of
# what changed
# Routing and extraction add what the global route's estimate misses: in the release run setup
# went from -0.49 ns at global route to -3.22 ns, with 546 slew and 183 capacitance misses on nets
# left on small drivers. Each round extracts the routed database as sign-off does and repairs on
# those parasitics, reroutes the nets whose cells changed and writes the database back. A setup
# round repairs slew, capacitance and setup with the slow corner loaded; a hold round repairs hold
# with the fast corner loaded. One corner a session, since with several loaded the forwarded
# ul_clk takes the slow corner's latency at the fast one (ul_valid read -2.7 ns of hold in such a
# session, -0.18 ns at sign-off). The Makefile runs rounds until one finds nothing to repair or no
# longer improves on the round before. Nets that a repair changes have no extracted wires until
# the next round, and the repair reads them without wire load (EST-0027).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_round $::env(ECO_ROUND)
set eco_kind $::env(ECO_KIND)
set database $::env(RESULTS_DIR)/5_route.odb
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# extraction with the kit's rules and the technology LEF's cut resistances
set tech_lef [open $::env(TECH_LEF)]
set layer ""
while { [gets $tech_lef line] >= 0 } {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
  } elseif { [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $layer != "" } {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if { $tech_layer != "NULL" && [$tech_layer getType] == "CUT" } {
      $tech_layer setResistance $ohms
    }
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name == $layer } {
    set layer ""
  }
}
close $tech_lef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set spef $::env(RESULTS_DIR)/5_eco_${eco_kind}_$eco_round.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# the functional constraints as sign-off reads them, scan_en held low
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc eco_figures { kind } {
  if { $kind == "hold" } {
    return [dict create hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
      hold_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]]
  }
  return [dict create \
    setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    misses [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]]
}

proc improves { now before } {
  foreach {key value} $now {
    set earlier [dict get $before $key]
    if { ($key == "misses" && $value < $earlier) || ($key != "misses" && $value > $earlier + 0.02) } {
      return 1
    }
  }
  return 0
}

set before [eco_figures $eco_kind]
utl::info FLW 70 "eco $eco_kind round $eco_round on the extracted wires: $before"
set figures_file $::env(RESULTS_DIR)/5_eco_$eco_kind.txt
set clean 1
foreach {key value} $before {
  if { ($key == "misses" && $value > 0) || ($key != "misses" && $value < 0.0) } {
    set clean 0
  }
}
if { $clean } {
  puts "eco: done, nothing left to repair in $eco_kind round $eco_round"
  exit
}

# A round that did not improve on the one before is undone.
if { $eco_round > 1 } {
  set file [open $figures_file]
  set previous [lindex [split [string trim [read $file]] \n] end]
  close $file
  if { ![improves $before $previous] } {
    file copy -force $::env(RESULTS_DIR)/5_route_eco_${eco_kind}_[expr { $eco_round - 1 }].odb $database
    puts "eco: done, $eco_kind round [expr { $eco_round - 1 }] did not improve ($previous to $before), its input kept"
    exit
  }
}
set file [open $figures_file [expr { $eco_round == 1 ? "w" : "a" }]]
puts $file $before
close $file
file copy -force $database $::env(RESULTS_DIR)/5_route_eco_${eco_kind}_$eco_round.odb

# every routed net's pins and their cells' places before the repair, to find the nets to reroute
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrient] \
      {*}[$inst getLocation]]
  }
  return [lsort $pins]
}
set was [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    dict set was [$net getName] [net_signature $net]
  }
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Each repair legalizes as it goes, within 500 sites and 100 rows, and a buffer over the middle of
# a memory block is farther than that from a free row (DPL-0036). Such a repair is legalized with
# a wider reach and run again.
proc repair_with_reach { args } {
  for { set attempt 1 } { $attempt <= 5 } { incr attempt } {
    if { ![catch { {*}$args } message] } {
      return
    }
    if { ![string match *DPL-0036* $message] || $attempt == 5 } {
      error $message
    }
    utl::warn FLW 71 "[lindex $args 0] stopped in legalization, legalized with a wider reach"
    detailed_placement -max_displacement {3000 500}
  }
}
if { $eco_kind == "hold" } {
  repair_with_reach repair_timing -hold -hold_margin 0.05 -verbose
} else {
  repair_with_reach repair_design -verbose
  repair_with_reach repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -repair_tns 100 -verbose
}
detailed_placement -max_displacement {3000 500}
check_placement -verbose

# nets whose pins changed, or whose cells moved or were resized, lose their wires
set touched 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  set name [$net getName]
  if { [dict exists $was $name] && [dict get $was $name] == [net_signature $net] } {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr touched
}
utl::info FLW 72 "eco $eco_kind round $eco_round: $touched nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${eco_kind}_$eco_round.rpt

set drt_threads [expr { [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8 }]
set_thread_count $drt_threads
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_eco_${eco_kind}_${eco_round}_drc.rpt -verbose 1]
detailed_route {*}$::all_args

# antennas on the rerouted nets, with the fillers out for the diodes
source $::env(FLOW_SCRIPTS)/route_antennas.tcl
filler_placement $::env(FILL_CELLS)
check_placement -verbose
source $::env(FLOW_SCRIPTS)/connect_supplies.tcl
if { ![design_is_routed] } {
  error "eco $eco_kind round $eco_round left unrouted nets"
}
write_db $database
puts "eco: $eco_kind round $eco_round written"
