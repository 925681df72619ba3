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

# Extraction runs in a process of its own, because it reorders the wires of the database that it
# reads and the detailed router then stops on them at the memory pins (DRT-1010).
set spef $::env(RESULTS_DIR)/5_eco_${eco_kind}_$eco_round.spef
set ::env(ECO_EXTRACT_DB) [expr { $eco_kind == "setup" ? $routed : $repaired }]
set ::env(ECO_EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/route_extract.tcl \
  > $::env(LOG_DIR)/5_4_eco_extract_${eco_kind}_$eco_round.log 2>@ stderr

# The kit's extraction rules are nominal, so each corner gets its own copy of the SPEF with the
# capacitance unit scaled as sign-off reads it.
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

# Nets that a session creates or changes have no wires until the die is routed again, so they take
# the placement estimate. The platform's values are scaled by the corner's capacitance and by 1.25,
# since nets of 50 fF and more extract up to 1.3 times the estimate.
foreach corner $::env(CORNERS) {
  set scale [expr { 1.25 * [dict get $capacitance_scale $corner] }]
  set_wire_rc -signal -corner $corner -resistance 2.07259E-03 -capacitance [expr { 1.73072E-04 * $scale }]
  set_wire_rc -clock -corner $corner -resistance 2.48603E-03 -capacitance [expr { 1.44812E-04 * $scale }]
}

# Layout edits come before the estimate, which would otherwise hold them as stale nets (EST-0104).
# Only the changed nets are routed globally, because a new route of the whole die takes other paths
# round the memory blocks than those that were repaired.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# nets whose extracted network leaves a pin apart from the rest
proc split_nets { spef } {
  set in [open $spef]
  set names [dict create]
  set found {}
  set section ""
  while { [gets $in line] >= 0 } {
    switch -glob -- $line {
      "\\*NAME_MAP*" { set section map }
      "\\*PORTS*" { set section ports }
      "\\*D_NET *" {
        set net [lindex $line 1]
        set points {}
        array unset parent
        set section net
      }
      "\\*CONN*" { set section conn }
      "\\*CAP*" { set section cap }
      "\\*RES*" { set section res }
      "\\*END*" {
        set roots {}
        foreach point $points {
          set root $point
          while { [info exists parent($root)] } {
            set root $parent($root)
          }
          lappend roots $root
        }
        if { [llength [lsort -unique $roots]] > 1 } {
          if { [dict exists $names $net] } {
            set net [dict get $names $net]
          }
          lappend found [string map {\\ {}} $net]
        }
        set section ""
      }
      default {
        if { $section == "map" && [regexp {^(\*\d+) (\S+)} $line -> index name] } {
          dict set names $index $name
        } elseif { $section == "conn" && [regexp {^\*[IP] (\S+)} $line -> point] } {
          lappend points $point
        } elseif { $section == "res" && [llength $line] >= 4 } {
          set a [lindex $line 1]
          set b [lindex $line 2]
          while { [info exists parent($a)] } {
            set a $parent($a)
          }
          while { [info exists parent($b)] } {
            set b $parent($b)
          }
          if { $a != $b } {
            set parent($a) $b
          }
        }
      }
    }
  }
  close $in
  return $found
}


# cell states before the repair
proc cell_states { block } {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set was [cell_states $block]

# The extraction splits a few nets at a point where several wires and a via meet over a pin,
# although the layout joins them there. Each such net is routed again, and a tie cell that drives
# one moves two sites east first, because a route from the same pins takes the same shape. The
# moved tie cell counts as a changed cell, and a plain reroute does not.
if { $eco_kind == "setup" } {
  set split [split_nets $spef]
  set moved {}
  foreach name $split {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "eco: split net $name not found"
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]] } {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr { $x + 2 * [[[lindex [$block getRows] 0] getSite] getWidth] }] $y
        lappend moved $inst
      }
    }
  }
  if { [llength $moved] > 0 } {
    detailed_placement -max_displacement {3000 500}
    foreach inst $moved {
      $inst setPlacementStatus FIRM
    }
  }
  utl::info FLW 81 "eco setup round $eco_round: [llength $split] nets split by the extraction, routed again\
    with [llength $moved] tie cells moved: $split"
}

# clock buffers with slow sinks
if { $eco_kind == "setup" } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef.$corner
  }
  set clock_drivers [dict create]
  set slow_sinks [dict create]
  set buffer_sinks [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if { [get_property $pin slew_max] > 0.15 } {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      set cell [get_cells -of_objects $driver]
      if { [string match sg13g2_buf_* [get_property $cell ref_name]] } {
        dict set clock_drivers [get_full_name $cell] [get_property $cell ref_name]
        dict lappend slow_sinks [get_full_name $cell] $pin
      }
    }
  }

  # A clock buffer whose input edge is over 300 ps delays its whole branch, which the tree builder
  # balanced on the placement estimate, so its driver is repaired in the same way.
  foreach pin [get_pins -hierarchical */A] {
    set cell [get_cells -of_objects $pin]
    if { ![string match sg13g2_buf_* [get_property $cell ref_name]] } {
      continue
    }
    set net [get_nets -of_objects $pin]
    if { [[sta::sta_to_db_net $net] getSigType] != "CLOCK" || [get_property $pin slew_max] <= 0.3 } {
      continue
    }
    set driver_cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    if { [string match sg13g2_buf_* [get_property $driver_cell ref_name]] } {
      dict set clock_drivers [get_full_name $driver_cell] [get_property $driver_cell ref_name]
      dict lappend slow_sinks [get_full_name $driver_cell] $pin
      dict lappend buffer_sinks [get_full_name $driver_cell] $pin
    }
  }

  # A buffer that is already the largest gets a second one at the centroid of its slow sinks,
  # which takes them over, since their wire is what is slow. Where every slow sink is a buffer
  # input, the wire from the driver is what is slow, so the second buffer goes halfway along it.
  # At the centroid it would sit on the sink, leave the wire as it was and be split again in the
  # next round, one more buffer in the branch each time.
  set split 0
  dict for {name master} $clock_drivers {
    if { $master != "sg13g2_buf_16" } {
      replace_cell [get_cells $name] sg13g2_buf_16
      continue
    }
    set pins [dict get $slow_sinks $name]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [sta::pin_location $pin] pin_x pin_y
      set x [expr { $x + 1e6 * $pin_x / [llength $pins] }]
      set y [expr { $y + 1e6 * $pin_y / [llength $pins] }]
    }
    if { [dict exists $buffer_sinks $name] && [llength [dict get $buffer_sinks $name]] == [llength $pins] } {
      lassign [sta::pin_location [get_pins $name/X]] driver_x driver_y
      set x [expr { ($x + 1e6 * $driver_x) / 2.0 }]
      set y [expr { ($y + 1e6 * $driver_y) / 2.0 }]
    }
    incr split
    set net [get_nets -of_objects [get_pins $name/X]]
    insert_buffer -net $net -load_pins $pins -buffer_cell sg13g2_buf_16 -location [list $x $y] \
      -buffer_name clock_slew_${eco_round}_$split -net_name clock_slew_net_${eco_round}_$split
  }
  utl::info FLW 76 "eco setup round $eco_round: [dict size $clock_drivers] clock buffers over 150 ps at a register or 300 ps at a buffer,\
    [expr { [dict size $clock_drivers] - $split }] made sg13g2_buf_16 and $split given a second buffer for their slow sinks"

  # The larger and new buffers are legalized here, because a session that finds nothing else to
  # repair does not legalize.
  if { [dict size $clock_drivers] > 0 } {
    detailed_placement -max_displacement {3000 500}
  }
}

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef.$corner
}

# Shift-mode clock arrival. A register on the falling edge reads half a period late in its rise
# arrival, so the half period is taken off.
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
  # registers on a clock only: a spare flop's clock pin is held by a tie cell and has no arrival
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock [all_clocks]] -filter "is_clock==1"] {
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

# A buffer over the middle of a memory block is farther than 500 sites and 100 rows from a free row
# (DPL-0036), so such a repair is legalized with a wider reach and run again.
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

# The repair judges a net by its Steiner tree and misses nets that the router took round a memory
# row. Each load pin above 90% of its slew limit on the extraction therefore gets a buffer beside
# it, and each driver above 90% of its capacitance limit a buffer that takes over its net.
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

# The same holds for setup. Each gate on the worst path of a failing endpoint whose output slews
# over 0.5 ns at the slow corner gets an sg13g2_buf_8 beside it that takes over its net, and a
# smaller buffer there is made an sg13g2_buf_8.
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

# a core cell's pin on a signal net, or nothing for pads, port nets and clock nets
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

# Slew and capacitance repair also gives the nets without wires their estimate. The margins are
# wide, since the die is routed again after the repair and its new wires differ.
set repair_failed [catch {
  if { !$clean && ![info exists ::env(ECO_RECOVER_SKIP)] } {
    if { $eco_kind == "setup" } {
      # The test_mode case is lifted here, because the repair passes over constant nets and the pad
      # would otherwise drive its loads across the die unbuffered.
      unset_case_analysis [get_ports test_mode]
      repair_with_reach repair_design -slew_margin 20 -cap_margin 20 -verbose
      set_case_analysis 0 [get_ports test_mode]
    } else {
      repair_with_reach repair_design -slew_margin 20 -cap_margin 20 -verbose
    }
    # The shift session also checks the nets that are constant in the functional mode, such as the
    # scan enable's fanout tree.
    if { $eco_kind != "hold" } {
      repair_routed_misses
    }
    if { $eco_kind == "hold" } {
      repair_with_reach repair_timing -hold -hold_margin 0.1 -verbose
    } elseif { $eco_kind == "shift" } {
      # A register more than 1.1 ns early gets buffers on its own clock branch until it is within
      # 0.9 ns of the mean.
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
      # A register more than 1.1 ns late takes its clock from an earlier buffer of its branch until
      # it is within 0.6 ns, through its own clock inverter where it has one. Falling-edge registers
      # are the usual case, since the pad's fall is about 1 ns slower than its rise.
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
      # Hops on one leaf have 0.15 to 0.2 ns of shift hold at the fast corner, so this margin leaves
      # them alone and repairs the hops across branches and from the scan inputs.
      repair_with_reach repair_timing -hold -hold_margin 0.15 -verbose
    } elseif { $eco_kind == "recover" } {
      # The hold sessions see no functional slow corner, and their delay cells lengthen setup paths.
      # Setup is repaired with those cells held, since resizing them would undo the hold repair.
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
# A recover session whose repair stops (GRT-0183 in the router's incremental maze search) is run
# again without its repair and routes the die as the earlier sessions left it.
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

# Nets at new, moved or resized cells lose their wires, so that the recover session routes exactly
# those in detail.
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

# The shift session runs as a process of its own, since constraints cannot be swapped within a
# session. It loads both corners, because the shift mode has no forwarded clock.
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

# The recover session loads the slow corner alone, because with both corners loaded the generated
# port-B and forwarded clocks take the slow corner's latency at the fast one.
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

# Only the nets without wires are routed in detail, and the router keeps every other wire except
# near its remaining violations. Antennas are left to the diode rounds, as in the route stage.
check_placement -verbose
source $::env(FLOW_SCRIPTS)/route_fill.tcl

# a trunk that lost its wire is drawn again
source $::env(FLOW_SCRIPTS)/trunk_route.tcl

set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_eco_${eco_round}_drc.rpt -verbose 1 \
  -drc_report_iter_step 5]
detailed_route {*}$::all_args
source $::env(FLOW_SCRIPTS)/route_antennas.tcl
if { ![design_is_routed] } {
  error "eco round $eco_round left unrouted nets"
}
write_db $routed
puts "eco: round $eco_round routed incrementally after $changed cell changes"
