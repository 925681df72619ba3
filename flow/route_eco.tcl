# Post-route ECO: repair on the routed layout, then routing again
# Routing and extraction add what the global route's estimate misses: in the release run setup
# went from -0.49 ns at global route to -3.22 ns, with 546 slew and 183 capacitance misses on nets
# left on small drivers. A round has four sessions. The setup session repairs slew, capacitance
# and setup at the slow corner, the shift session hold in the shift mode at both corners, the hold
# session functional hold at the fast corner, and the recover session slew, capacitance and setup
# at the slow corner again, on the paths that the hold session's cells lengthened, and routes the
# die. The functional sessions load one corner each, since with both loaded the port-B and
# forwarded clocks, which are generated, take the slow corner's latency at the fast one (removal
# at the port-B read registers read -1.08 ns, -0.10 ns with the fast corner alone). Each session
# extracts the layout as sign-off does and logs the figures, then repairs on global-route
# estimates with the layer RC fitted to the extraction, which read within a few percent of it:
# nets that a repair creates or changes have no wires, and read from the extraction alone they
# were bare pins, so the later sessions buffered for loads that were not there and the setup
# session left new long segments on small drivers.
# An incremental detailed route of the changed nets stopped on wires of untouched nets at memory
# pins (DRT-1010, non-orthogonal wire) in the trial, so the recover session routes the whole die
# again on the repaired placement. A new global route of the whole die then took other paths round
# the memory blocks, whose pin channels are reached only through their mouths and the gaps
# between the memories, and left 173 slew misses on nets repaired for their old paths. Each
# session therefore routes only its changed nets globally, incrementally, and the guides of every
# other net stay as the route stage left them, so the detailed route follows the paths that the
# repair saw.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
set eco_kind $::env(ECO_KIND)
set eco_round $::env(ECO_ROUND)
set routed $::env(RESULTS_DIR)/5_route.odb
set repaired $::env(RESULTS_DIR)/5_eco_setup.odb

# a session whose input has not changed since it last ran has nothing to do
if { [file exists $repaired] } {
  set setup_newer [expr { [file mtime $repaired] > [file mtime $routed] }]
  if { ($eco_kind == "setup" && $setup_newer) || ($eco_kind == "hold" && !$setup_newer) } {
    puts "eco: done, the $eco_kind session already ran on this layout"
    exit
  }
}
if { $eco_kind == "setup" } {
  read_db $routed
} else {
  read_db $repaired
}
set block [ord::get_db_block]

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

# the constraints of the mode as sign-off reads them, scan_en held low in the functional one
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
if { $eco_kind == "shift" } {
  read_sdc $::env(SHIFT_SDC_FILE)
} else {
  read_sdc $::env(SDC_FILE)
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/layer_rc.tcl

if { $eco_kind == "shift" || $eco_kind == "hold" } {
  set before [dict create hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    hold_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]]
  set clean [expr { [dict get $before hold] >= 0.0 }]
} else {
  set before [dict create setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
  set clean [expr { [dict get $before setup] >= 0.0 && [dict get $before slew] == 0
                    && [dict get $before capacitance] == 0 }]
}
utl::info FLW 70 "eco $eco_kind round $eco_round on the extracted wires: $before"

# cells, masters, places and orientations before the repair
proc cell_states { block } {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set was [cell_states $block]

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

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# The installed router's incremental maze search can abort on a net in a memory pin channel or
# on a clock net (GRT-0183, heap underflow), as it did in the trial on a write-data net with a
# hold buffer and on a leaf net of the core tree, and with the estimate updated move by move the
# hold session's incremental route once ended over capacity (GRT-0116). A session that stops
# runs again from its input on the extracted wires alone, as the ECO did before.
set extracted_only [info exists ::env(ECO_EXTRACTED_ONLY)]
if { !$extracted_only } {
  estimate_parasitics -global_routing
  set estimate [dict create setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
  utl::info FLW 73 "eco $eco_kind round $eco_round on the global-route estimate: $estimate"
}
set repair_failed [catch {
  if { !$clean && ![info exists ::env(ECO_RECOVER_SKIP)] } {
    # The die is routed again after the repair, and its new wires differ from those repaired on (a
    # trial with small margins went from -2.72 ns and 284 slew and capacitance misses before the
    # repair to -2.16 ns and 386 after routing again), so the repair keeps wide margins.
    if { $eco_kind == "hold" } {
      repair_with_reach repair_timing -hold -hold_margin 0.1 -verbose
    } elseif { $eco_kind == "shift" } {
      # the release run's second routing left shift hold at -0.046 ns after a 0.1 ns margin
      repair_with_reach repair_timing -hold -hold_margin 0.2 -verbose
    } elseif { $eco_kind == "recover" } {
      # The hold session sees only the fast corner, and in the release run one of its delay cells
      # lengthened the worst setup path. Slew, capacitance and setup are repaired again at the
      # slow corner with the hold session's cells kept as they are.
      set cells [open $::env(RESULTS_DIR)/5_eco_hold.cells]
      set hold_cells [get_cells [split [string trim [read $cells]] \n]]
      close $cells
      if { [llength $hold_cells] > 0 } {
        set_dont_touch $hold_cells
      }
      repair_with_reach repair_design -slew_margin 20 -cap_margin 20 -verbose
      repair_with_reach repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -repair_tns 100 \
        -verbose
      if { [llength $hold_cells] > 0 } {
        unset_dont_touch $hold_cells
      }
    } else {
      repair_with_reach repair_design -slew_margin 20 -cap_margin 20 -verbose
      repair_with_reach repair_timing -setup -setup_margin 0.3 -skip_buffer_removal -repair_tns 100 \
        -verbose
    }
    detailed_placement -max_displacement {3000 500}
    check_placement -verbose
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${eco_kind}_$eco_round.rpt
} message]
if { $repair_failed } {
  if { !$extracted_only } {
    utl::warn FLW 74 "eco $eco_kind round $eco_round stopped ([lindex [split $message \n] 0]), run again on the extracted wires alone"
    set ::env(ECO_EXTRACTED_ONLY) 1
  } elseif { $eco_kind == "recover" && ![info exists ::env(ECO_RECOVER_SKIP)] } {
    # the die is routed without the recover repair rather than not at all
    utl::warn FLW 75 "eco recover round $eco_round stopped again ([lindex [split $message \n] 0]), routed without its repair"
    set ::env(ECO_RECOVER_SKIP) 1
  } else {
    error $message
  }
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/route_eco.tcl >@ stdout 2>@ stderr
  exit
}
set changed 0
dict for {name state} [cell_states $block] {
  if { ![dict exists $was $name] || [dict get $was $name] != $state } {
    incr changed
  }
}
utl::info FLW 72 "eco $eco_kind round $eco_round: $changed cells new, moved or resized"

# The setup session hands its placement to a shift session, which repairs the hold checks of the
# shift mode with both corners loaded (no forwarded clock there): the scan inputs to the first
# flops of the chains missed hold by -1.41 ns at the slow corner after routing in the trial,
# although the tree stage's pass had met them on the placement's estimate. Constraints cannot be
# swapped within a session, so it runs as a session of its own.
if { $eco_kind == "setup" || $eco_kind == "shift" } {
  set marker [open $::env(RESULTS_DIR)/5_eco_setup.changed [expr { $eco_kind == "setup" ? "w" : "a" }]]
  puts $marker $changed
  close $marker
  write_db $repaired
  puts "eco: $eco_kind round $eco_round [expr { $clean ? "clean" : "repaired" }]"
  if { $eco_kind == "setup" } {
    set ::env(ECO_KIND) shift
    unset -nocomplain ::env(ECO_EXTRACTED_ONLY)
    set ::env(CORNERS) "slow fast"
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/route_eco.tcl \
      > $::env(LOG_DIR)/5_4_eco_shift_$eco_round.log 2>@ stderr
    set shift_log [open $::env(LOG_DIR)/5_4_eco_shift_$eco_round.log]
    set shift_done [regexp -line {^eco: shift round} [read $shift_log]]
    close $shift_log
    if { !$shift_done } {
      error "eco shift session of round $eco_round did not finish"
    }
  }
  exit
}

# The hold session hands its placement and the names of its new cells to a recover session at
# the slow corner, which then routes the die.
if { $eco_kind == "hold" } {
  set marker [open $::env(RESULTS_DIR)/5_eco_setup.changed]
  set total $changed
  foreach count [split [string trim [read $marker]] \n] {
    set total [expr { $total + $count }]
  }
  close $marker
  if { $total == 0 } {
    puts "eco: hold round $eco_round clean, nothing changed"
    exit
  }
  set cells [open $::env(RESULTS_DIR)/5_eco_hold.cells w]
  foreach inst [$block getInsts] {
    if { ![dict exists $was [$inst getName]] } {
      puts $cells [$inst getName]
    }
  }
  close $cells
  write_db $repaired
  set ::env(ECO_KIND) recover
  set ::env(CORNERS) slow
  set ::env(ECO_CHANGED) $total
  unset -nocomplain ::env(ECO_EXTRACTED_ONLY)
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/route_eco.tcl >@ stdout 2>@ stderr
  exit
}
set changed [expr { $changed + $::env(ECO_CHANGED) }]

# The whole die is routed again in detail along the guides. Antennas are repaired on the guides,
# so the old wires go first.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
repair_antennas -iterations 5 -ratio_margin 50
check_placement -verbose
source $::env(FLOW_SCRIPTS)/route_fill.tcl

# The incremental global route of a session on the estimate left the core clock trunk with
# guides that miss its pad pin (DRT-0218 in the release run), so they are drawn again.
source $::env(FLOW_SCRIPTS)/trunk_guides.tcl

set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_eco_${eco_round}_drc.rpt -verbose 1 \
  -drc_report_iter_step 5]
detailed_route {*}$::all_args
source $::env(FLOW_SCRIPTS)/route_antennas.tcl
if { ![design_is_routed] } {
  error "eco round $eco_round left unrouted nets"
}
write_db $routed
puts "eco: round $eco_round routed again after $changed cell changes"
