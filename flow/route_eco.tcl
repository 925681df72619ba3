# Post-route ECO: repair on the routed layout, then routing again
# Routing and extraction add what the global route's estimate misses: in the release run setup
# went from -0.49 ns at global route to -3.22 ns, with 546 slew and 183 capacitance misses on nets
# left on small drivers. A round has four sessions. The setup session repairs slew, capacitance
# and setup at the slow corner, the shift session hold in the shift mode at both corners, the hold
# session functional hold at the fast corner, and the recover session slew, capacitance and setup
# at the slow corner again, on the paths that the hold cells lengthened, and routes the die. The
# functional sessions load one corner each, since with both loaded the port-B and forwarded
# clocks, which are generated, take the slow corner's latency at the fast one (removal at the
# port-B read registers read -1.08 ns, -0.10 ns with the fast corner alone).
# Each session extracts the layout as sign-off does and repairs on that extraction. A net that a
# repair creates or changes has no wires of its own, and read from the extraction alone it was a
# bare pin, so a later session buffered for loads that were not there and left new long segments
# on small drivers. Such nets take the placement estimate instead: the estimate is made for every
# net first and the extraction then replaces it where wires exist, and each session removes the
# wires of the nets that it changed before handing the layout on. Estimating on the global route
# instead made the installed router re-route its incremental nets move by move, and its maze search
# aborted on nets in the memory pin channels and on clock nets (GRT-0183, heap underflow, and
# GRT-0116) in three sessions of the release run.
# The recover session routes in detail only the nets without wires, and every other net keeps the
# wires that the sessions repaired on. With the whole die routed again after each round, the rounds
# of the release run of closure round five did not converge (-0.264 ns after the first, -0.276 ns
# after the second); routed incrementally, the same two rounds left -0.033 ns. A new global route
# of the whole die took other paths round the memory blocks, whose pin channels are reached only
# through their mouths and the gaps between the memories, and left 173 slew misses on nets repaired
# for their old paths. Each session therefore routes only its changed nets globally, once at its
# end, and the guides of every other net stay as the route stage left them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
set eco_kind $::env(ECO_KIND)
set eco_round $::env(ECO_ROUND)
set skew_buffers 0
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

# The layout is extracted in a process of its own (flow/route_extract.tcl), because the extraction
# reorders every wire in the database that it reads, and the detailed router then stops on
# reordered wires at the memory pins (DRT-1010, non-orthogonal wire). The session's own database
# keeps the router's wires, so the recover session can route incrementally.
set spef $::env(RESULTS_DIR)/5_eco_${eco_kind}_$eco_round.spef
set ::env(ECO_EXTRACT_DB) [expr { $eco_kind == "setup" ? $routed : $repaired }]
set ::env(ECO_EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/route_extract.tcl \
  > $::env(LOG_DIR)/5_4_eco_extract_${eco_kind}_$eco_round.log 2>@ stderr

# The kit's extraction rules are nominal, and sign-off reads their capacitance times 1.12 at the slow
# corner and 0.88 at the fast one. Read unscaled, the final layout of the release run of closure
# round four had +0.053 ns of setup where sign-off found -0.653 ns, so each corner gets its own copy
# with the unit scaled.
set capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]
foreach corner $::env(CORNERS) {
  set in [open $spef]
  set out [open $spef.$corner w]
  while { [gets $in line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+\S+\s+(\S+)} $line -> unit] } {
      puts $out "*C_UNIT [dict get $capacitance_scale $corner] $unit"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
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

# The nets that a session creates or moves take the placement estimate until the die is routed
# again. On the trial of commit 195e1ea the routed die extracted 1.23 to 1.30 times the placement
# estimate on nets of 50 fF and more (scripts/fit_wire_estimate.py on the estimate and the
# extraction of the same layout; 1.03 on short nets), and sign-off reads the capacitance times 1.12
# at the slow corner. A buffer that the setup session added on the comb's phase select (an
# sg13g2_buf_1 on 127 fF estimated) then drove 161 fF at the slow corner, and the session's
# +0.298 ns became -0.435 ns. The estimate per unit length, the platform's 0.173 fF/um for signal
# and 0.145 fF/um for clock wires, is scaled by 1.25 and by the corner's capacitance scale.
foreach corner $::env(CORNERS) {
  set scale [expr { 1.25 * [dict get $capacitance_scale $corner] }]
  set_wire_rc -signal -corner $corner -resistance 2.07259E-03 -capacitance [expr { 1.73072E-04 * $scale }]
  set_wire_rc -clock -corner $corner -resistance 2.48603E-03 -capacitance [expr { 1.44812E-04 * $scale }]
}

# Layout edits come before the estimate, which would otherwise hold them as stale nets (EST-0104).
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Clock buffers whose sinks see more than 150 ps at the slow corner are made sg13g2_buf_16. On the
# release layout this held 23 of 24 such clock pins under the limit, in seven leaf nets that the
# tree stage had stretched across a lane's integrator array (0.26 ns at one flop, 0.18 ns after).
if { $eco_kind == "setup" } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef.$corner
  }
  set clock_drivers [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if { [get_property $pin slew_max] > 0.15 } {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      set cell [get_cells -of_objects $driver]
      if { [string match sg13g2_buf_* [get_property $cell ref_name]] } {
        dict set clock_drivers [get_full_name $cell] [get_property $cell ref_name]
      }
    }
  }
  dict for {name master} $clock_drivers {
    if { $master != "sg13g2_buf_16" } {
      replace_cell [get_cells $name] sg13g2_buf_16
    }
  }
  utl::info FLW 76 "eco setup round $eco_round: [dict size $clock_drivers] clock buffers over 150 ps at their sinks made sg13g2_buf_16"
}

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef.$corner
}

# In the shift mode every register is reached from rst_n and scan_en, so the clock of each one
# must arrive within 1.2 ns of their mean. A register on the falling edge reads half a period late
# in its rise arrival.
proc clock_arrival { pin half_period } {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival > $half_period } {
    set arrival [expr { $arrival - $half_period }]
  }
  return $arrival
}

if { $eco_kind == "shift" } {
  set half_period [expr { [get_property [get_clocks core_clk] period] / 2.0 }]
  set clock_pins {}
  set total 0.0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if { [string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend clock_pins $pin
      set total [expr { $total + [clock_arrival $pin $half_period] }]
    }
  }
  set mean [expr { $total / [llength $clock_pins] }]
  set spread 0
  foreach pin $clock_pins {
    if { abs([clock_arrival $pin $half_period] - $mean) > 1.1 } {
      incr spread
    }
  }
  set before [dict create hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    hold_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] clock_spread $spread]
  set clean [expr { [dict get $before hold] >= 0.0 && $spread == 0 }]
} elseif { $eco_kind == "hold" } {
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

# The repair judges a net by its Steiner tree, so a net that the router took round a memory row
# reads short to it, and its misses stay. The BIST address of a comb memory ran 1.3 mm round the
# east end of the comb row to reach a buffer 520 um south of the pin and arrived at 0.72 ns against
# the macro's 0.595 ns, through two rounds of the trial of commit ffb4862. After the repair, each
# load pin above 90% of its slew limit on the extraction gets a buffer of its own beside it, and
# each driver above 90% of its capacitance limit a buffer beside it that takes over the whole net.
# Without the margin a gate across the comb row, at 313 fF before a round and 299 fF or less
# after it, came back at 316 fF once the round's changes were routed.
proc repair_routed_misses { } {
  set pin_count 1000
  sta::with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_count $pin_count]
  set check ""
  set rows [dict create slew 0 capacitance 0]
  set slew_pins [dict create]
  set capacitance_pins [dict create]
  foreach line [split $text \n] {
    if { [regexp {^max (slew|capacitance)$} $line -> kind] } {
      set check $kind
    } elseif { [regexp {^(\S+)\s+([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+[-+.0-9eE]+\s+\((MET|VIOLATED)\)} $line \
                  -> name limit value] } {
      if { $check == "" } {
        error "eco: pin $name listed outside a check section"
      }
      dict incr rows $check
      if { $value > 0.9 * $limit } {
        dict set ${check}_pins $name 1
        puts "eco: $check $name $value against $limit"
      }
    }
  }
  if { [dict get $rows slew] == 0 || [dict get $rows capacitance] == 0 } {
    error "eco: no slew or capacitance rows in the check report"
  }
  if { [dict size $slew_pins] < [sta::max_slew_violation_count]
       || [dict size $capacitance_pins] < [sta::max_capacitance_violation_count] } {
    error "eco: the check report lists fewer pins than the slew and capacitance violation counts"
  }
  if { [dict size $slew_pins] == $pin_count || [dict size $capacitance_pins] == $pin_count } {
    error "eco: more than $pin_count pins near their slew or capacitance limit"
  }
  set found "[dict size $slew_pins] slew and [dict size $capacitance_pins] capacitance"
  set count 0
  foreach name [dict keys $slew_pins] {
    set pin [routed_target $name]
    if { $pin == "" } {
      continue
    }
    if { [get_property $pin direction] != "input" } {
      dict set capacitance_pins $name 1
      continue
    }
    set net [get_nets -of_objects $pin]
    insert_buffer -net $net -load_pins [list $pin] -buffer_cell sg13g2_buf_4 -location [pin_microns $pin] \
      -buffer_name routed_slew_[incr ::routed_buffers] -net_name routed_slew_net_$::routed_buffers
    incr count
  }
  foreach name [dict keys $capacitance_pins] {
    set pin [routed_target $name]
    if { $pin == "" } {
      continue
    }
    set net [get_nets -of_objects $pin]
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [pin_microns $pin] \
      -buffer_name routed_load_[incr ::routed_buffers] -net_name routed_load_net_$::routed_buffers
    incr count
  }
  utl::info FLW 78 "eco: $found pins above 90% of their limit after the repair, $count buffers added"
}
set routed_buffers 0
set rewired_nets {}

# The same holds for setup. In the release run of commit 2a73c51 the repair stopped at -0.232 ns on
# two paths whose gates drive nets routed round a memory: a port-B read hold mux (an
# sg13g2_nand2_2, the largest of its kind) on 356 fF across the northwest block's corner, and the
# comb's select gates on 96 to 146 fF across the comb row. The repair found no buffer worth
# adding on their Steiner trees. Each gate on the worst path of a missing endpoint whose output
# slews more than 0.5 ns at the slow corner therefore gets an sg13g2_buf_8 beside it that takes
# over its net, and a smaller buffer there is made an sg13g2_buf_8.
proc repair_routed_paths { } {
  set count 0
  set seen [dict create]
  set path_ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if { [get_property $pin direction] != "output" || [dict exists $seen $name] } {
        continue
      }
      dict set seen $name 1
      if { [get_property $pin slew_max] <= 0.5 || [routed_target $name] == "" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if { [lsearch -exact {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} $master] >= 0 } {
        replace_cell $cell sg13g2_buf_8
        puts "eco: path driver $name ($master) made sg13g2_buf_8"
        incr count
      } elseif { ![string match sg13g2_buf_* $master] } {
        insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_8 -location [pin_microns $pin] \
          -buffer_name routed_path_[incr ::routed_buffers] -net_name routed_path_net_$::routed_buffers
        puts "eco: path driver $name ($master) buffered"
        incr count
      }
    }
  }
  utl::info FLW 79 "eco: [llength $path_ends] endpoints missing setup after the repair, $count slow drivers on their paths buffered or resized"
}

# The pin of a cell on a signal net inside the core, or nothing for the pad cells, the port
# nets and the clock nets, which have their own repairs.
proc routed_target { name } {
  if { [string first / $name] < 0 } {
    return ""
  }
  set pin [sta::find_pin $name]
  if { $pin == "NULL" || $pin == "" } {
    error "eco: pin $name not found"
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { [[$inst getMaster] isPad] } {
    return ""
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if { [$net getSigType] == "CLOCK" || [llength [$net getBTerms]] > 0 } {
    return ""
  }
  return $pin
}

proc pin_microns { pin } {
  lassign [sta::pin_location $pin] x y
  return [list [expr { $x * 1e6 }] [expr { $y * 1e6 }]]
}

# Every session starts with slew and capacitance, which also gives the nets without wires their
# estimate. The die is routed again after the repair, and its new wires differ from those
# repaired on (a trial with small margins went from -2.72 ns and 284 slew and capacitance misses
# before the repair to -2.16 ns and 386 after routing again), so the repair keeps wide margins.
# The installed router's incremental maze search aborted on one net of the recover session's
# changes (GRT-0183, heap underflow, in a release run), so a recover session that stops is run
# again without its repair and routes the die as the earlier sessions left it.
set repair_failed [catch {
  if { !$clean && ![info exists ::env(ECO_RECOVER_SKIP)] } {
    if { $eco_kind == "setup" } {
      # The test mode pin is constant in both modes and the repair passes over constant nets, so its
      # pad drove 17 loads across the die on its own (1.85 ns at the pad's output in the release
      # run). The case is lifted while slew and capacitance are repaired.
      unset_case_analysis [get_ports test_mode]
      repair_with_reach repair_design -slew_margin 20 -cap_margin 20 -verbose
      set_case_analysis 0 [get_ports test_mode]
    } else {
      repair_with_reach repair_design -slew_margin 20 -cap_margin 20 -verbose
    }
    # The shift session checks the nets that are constant in the functional mode, the scan enable's
    # fanout tree among them (fanout7249 at 312 fF in the shift mode alone in the release run of
    # closure round seven).
    if { $eco_kind != "hold" } {
      repair_routed_misses
    }
    if { $eco_kind == "hold" } {
      repair_with_reach repair_timing -hold -hold_margin 0.1 -verbose
    } elseif { $eco_kind == "shift" } {
      # The port-B flop of u_line_mem4 that marks a finished read sat alone on an early leaf of the
      # port-B tree (1.39 ns before the mean at the slow corner in the release run). Such a register
      # gets buffers on its own clock branch until it is within 0.9 ns.
      # A register on the falling edge takes the core clock pad's fall, which is about 1.06 ns slower
      # than its rise at the slow corner, and the port-B clock switch's b_enable came 1.53 ns after
      # the mean in the release run of closure round eight. A register more than 1.1 ns late takes
      # its clock from an earlier buffer of its branch instead, through its own clock inverter where
      # it has one, until it is within 0.6 ns.
      foreach pin $clock_pins {
        set arrival [clock_arrival $pin $half_period]
        if { $arrival >= $mean - 1.1 } {
          continue
        }
        for { set step 1 } { $step <= 6 && $arrival < $mean - 0.9 } { incr step } {
          set net [get_full_name [get_nets -of_objects $pin]]
          insert_buffer -net $net -load_pins [list $pin] -buffer_cell sg13g2_buf_1 \
            -buffer_name shift_skew_[incr ::skew_buffers] -net_name shift_skew_net_$::skew_buffers
          set arrival [clock_arrival $pin $half_period]
        }
        utl::info FLW 77 "eco shift round $eco_round: [get_full_name $pin] clocked at [format %.3f $arrival] ns, mean [format %.3f $mean] ns"
      }
      foreach pin $clock_pins {
        set arrival [clock_arrival $pin $half_period]
        if { $arrival <= $mean + 1.1 } {
          continue
        }
        set tap $pin
        set driver [get_pins -of_objects [get_nets -of_objects $tap] -filter "direction==output"]
        set driver_cell [get_cells -of_objects $driver]
        if { [string match sg13g2_inv_* [get_property $driver_cell ref_name]]
             && [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]] == 1 } {
          set tap [get_pins -of_objects $driver_cell -filter "direction==input"]
        }
        for { set step 1 } { $step <= 10 && $arrival > $mean + 0.6 } { incr step } {
          set driver [get_pins -of_objects [get_nets -of_objects $tap] -filter "direction==output"]
          set driver_cell [get_cells -of_objects $driver]
          if { ![string match sg13g2_buf_* [get_property $driver_cell ref_name]] } {
            break
          }
          set upstream [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction==input"]]
          set old_net [get_nets -of_objects $tap]
          disconnect_pin $old_net $tap
          connect_pin $upstream $tap
          lappend ::rewired_nets [get_full_name $old_net] [get_full_name $upstream]
          set arrival [clock_arrival $pin $half_period]
        }
        utl::info FLW 80 "eco shift round $eco_round: [get_full_name $pin] clocked from [get_full_name [get_nets -of_objects $tap]] at [format %.3f $arrival] ns, mean [format %.3f $mean] ns"
      }
      # Chain hops on one leaf have about 0.15 to 0.2 ns of shift hold at the fast corner (0.2 ns
      # of margin buffered 5,588 of them in the release run), and the paths that miss are those
      # across tree branches and from the scan inputs.
      repair_with_reach repair_timing -hold -hold_margin 0.15 -verbose
    } elseif { $eco_kind == "recover" } {
      # The hold sessions see no functional slow corner, and in the release run their delay cells
      # lengthened the worst setup paths. Setup is repaired again at the slow corner with those
      # cells kept as they are, since resizing them would undo the hold repair in both modes.
      set hold_cells {}
      foreach session {shift hold} {
        set cells [open $::env(RESULTS_DIR)/5_eco_$session.cells]
        lappend hold_cells {*}[get_cells -quiet [split [string trim [read $cells]] \n]]
        close $cells
      }
      if { [llength $hold_cells] > 0 } {
        set_dont_touch $hold_cells
      }
      repair_with_reach repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -repair_tns 100 \
        -verbose
      if { [llength $hold_cells] > 0 } {
        unset_dont_touch $hold_cells
      }
      repair_routed_paths
    } else {
      repair_with_reach repair_timing -setup -setup_margin 0.3 -skip_buffer_removal -repair_tns 100 \
        -verbose
      repair_routed_paths
    }
    detailed_placement -max_displacement {3000 500}
    check_placement -verbose
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${eco_kind}_$eco_round.rpt
} message]
if { $repair_failed } {
  if { $eco_kind != "recover" || [info exists ::env(ECO_RECOVER_SKIP)] } {
    error $message
  }
  utl::warn FLW 75 "eco recover round $eco_round stopped ([lindex [split $message \n] 0]), routed without its repair"
  set ::env(ECO_RECOVER_SKIP) 1
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/route_eco.tcl >@ stdout 2>@ stderr
  exit
}
if { $eco_kind == "shift" } {
  set spread 0
  foreach pin $clock_pins {
    if { abs([clock_arrival $pin $half_period] - $mean) > 1.1 } {
      incr spread
    }
  }
  set after [dict create hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] clock_spread $spread]
} elseif { $eco_kind == "hold" } {
  set after [dict create hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
} else {
  set after [dict create setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
}
utl::info FLW 73 "eco $eco_kind round $eco_round after the repair: $after"

# New cells, and the wires of the nets at new, moved or resized cells, which no longer fit their
# pins. The incremental global route has already removed most of them, and the recover session
# routes in detail exactly the nets left without wires.
set changed 0
set new_cells {}
dict for {name state} [cell_states $block] {
  if { ![dict exists $was $name] } {
    lappend new_cells $name
  }
  if { ![dict exists $was $name] || [dict get $was $name] != $state } {
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
foreach name [lsort -unique $rewired_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
utl::info FLW 72 "eco $eco_kind round $eco_round: $changed cells new, moved or resized"

# The setup session hands its placement to a shift session, which repairs the hold checks of the
# shift mode with both corners loaded (no forwarded clock there): the scan inputs to the first
# flops of the chains missed hold by -1.41 ns at the slow corner after routing in the trial,
# although the tree stage's pass had met them on the placement's estimate. Constraints cannot be
# swapped within a session, so it runs as a session of its own.
if { $eco_kind == "shift" || $eco_kind == "hold" } {
  set cells [open $::env(RESULTS_DIR)/5_eco_$eco_kind.cells w]
  puts $cells [join $new_cells \n]
  close $cells
}
if { $eco_kind == "setup" || $eco_kind == "shift" } {
  set marker [open $::env(RESULTS_DIR)/5_eco_setup.changed [expr { $eco_kind == "setup" ? "w" : "a" }]]
  puts $marker $changed
  close $marker
  write_db $repaired
  puts "eco: $eco_kind round $eco_round [expr { $clean ? "clean" : "repaired" }]"
  if { $eco_kind == "setup" } {
    set ::env(ECO_KIND) shift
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

# The hold session hands its placement to a recover session at the slow corner, which then routes
# the die.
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
  write_db $repaired
  set ::env(ECO_KIND) recover
  set ::env(CORNERS) slow
  set ::env(ECO_CHANGED) $total
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/route_eco.tcl >@ stdout 2>@ stderr
  exit
}
set changed [expr { $changed + $::env(ECO_CHANGED) }]

# Only the nets without wires are routed in detail. The router keeps every other wire through its
# first iterations and later reroutes only the nets at its remaining violations. On the release
# layout, with 10 cells resized, 11 moved by legalization and one buffer added, it routed 59 nets
# and changed 14 others out of 56,169 in six minutes on four threads. Antennas are left to the
# diodes of the rounds after the route, as in the route stage.
check_placement -verbose
source $::env(FLOW_SCRIPTS)/route_fill.tcl

# The incremental global route of a session left the core clock trunk with guides that miss its
# pad pin (DRT-0218 in the release run), so they are drawn again.
source $::env(FLOW_SCRIPTS)/trunk_guides.tcl

set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_eco_${eco_round}_drc.rpt -verbose 1 \
  -drc_report_iter_step 5]
detailed_route {*}$::all_args
source $::env(FLOW_SCRIPTS)/route_antennas.tcl
if { ![design_is_routed] } {
  error "eco round $eco_round left unrouted nets"
}
write_db $routed
puts "eco: round $eco_round routed incrementally after $changed cell changes"
