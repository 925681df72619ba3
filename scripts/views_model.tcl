foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# functional constraints as sign-off reads them: port-B clocks of the built tree, scan_en held low
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)

# write_timing_model adds the clock port's driving cell to every arc, so any set_driving_cell of
# the constraints is dropped here
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  if { [info commands $command] != "" } {
    rename $command {}
    proc $command { args } {
      puts "set_driving_cell $args: left out of the timing model"
    }
  }
}
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
read_spef $::env(VIEWS_SPEF)

proc fail { reason } {
  puts "FAIL: $reason"
  exit 1
}

proc ns { seconds } {
  return [sta::time_sta_ui $seconds]
}

# fields of a path end that its Tcl object does not give
proc end_fields { path_end } {
  sta::set_report_path_format json
  sta::redirect_string_begin
  sta::report_path_ends [list $path_end]
  set report [sta::redirect_string_end]
  sta::set_report_path_format full
  set fields {}
  foreach {match key value} [regexp -all -inline {"(\w+)": ("[^"]*"|[-+.0-9e]+)} $report] {
    dict set fields $key [string trim $value \"]
  }
  return $fields
}

# worst value of a figure: the smallest for an early arc, the largest otherwise
proc keep { key value } {
  global figures
  if { [dict exists $figures $key] } {
    set kept [dict get $figures $key]
    set value [expr { [lindex $key end] == "early" ? min($value, $kept) : max($value, $kept) }]
  }
  dict set figures $key $value
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    if { [$pin is_top_level_port] } {
      dict lappend clock_ports [get_name $clock] [get_full_name $pin]
    }
  }
}

set forwarded {}
foreach clock [all_clocks] {
  if { [$clock is_generated] } {
    foreach pin [$clock sources] {
      if { [$pin is_top_level_port] && [sta::pin_direction $pin] == "output" } {
        dict set forwarded [get_full_name $pin] [get_name $clock]
      }
    }
  }
}

# The board sees the die's clock pins with no latency and no reconvergence inside the model, so
# every figure below is the die's own margin or delay at its pins, from this timing with the
# derates of the constraints, at their input transition and output load.
set figures {}

# setup and hold at the inputs, against the clock pin
foreach port [all_inputs] {
  if { [sta::is_clock_src [sta::get_port_pin $port]] } {
    continue
  }
  set name [get_full_name $port]
  foreach data {rise fall} {
    foreach delay {max min} check {setup hold} {
      foreach path_end [find_timing_paths -${data}_from $port -path_delay $delay \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set edge [$path_end target_clk_edge]
        if { $edge == "NULL" || ![dict exists $clock_ports [get_name [$edge clock]]] } {
          continue
        }
        set fields [end_fields $path_end]
        set start [[$path_end path] start_path]
        set data_delay [expr { [$path_end data_arrival_time] - [$start arrival] }]
        set margin [$path_end margin]

        # A max-delay bound may leave the clock latency out, which its required time shows.
        if { [$path_end is_path_delay] } {
          set required [expr { [$path_end data_required_time] - [dict get $fields path_delay] }]
          set latency [expr { $delay == "max" ? $required + $margin : $required - $margin }]
        } else {
          set latency [expr { [$path_end target_clk_delay] + [dict get $fields crpr] }]
        }

        set value [expr { $delay == "max" ? $data_delay + $margin - $latency
                                          : $latency + $margin - $data_delay }]
        set type ${check}_[expr { [$edge transition] == "^" ? "rising" : "falling" }]
        foreach clock_port [dict get $clock_ports [get_name [$edge clock]]] {
          keep [list $name $clock_port $type $data] [ns $value]
        }
      }
    }
  }
}

# Clock-to-output delays, early and late, each less the reconvergence credit of its path against
# the capturing clock. The forwarded clock gets the latency of its own port.
foreach port [all_outputs] {
  set name [get_full_name $port]
  if { [dict exists $forwarded $name] } {
    set clock [get_clocks [dict get $forwarded $name]]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach data {rise fall} edge [$clock waveform] {
      foreach delay {min max} side {early late} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $data $delay]
        if { $path == "NULL" } {
          fail "no $data arrival of clock [get_name $clock] at $name"
        }
        dict set figures [list $name $data $side] [ns [expr { [$path arrival] - $edge }]]
      }
    }
    continue
  }
  foreach data {rise fall} {
    foreach delay {max min} side {late early} {
      foreach path_end [find_timing_paths -${data}_to $port -path_delay $delay -group_path_count 100] {
        if { ![$path_end is_output_delay] } {
          continue
        }
        set fields [end_fields $path_end]
        set launch [get_clocks [dict get $fields source_clock]]
        set rising [expr { [dict get $fields source_clock_edge] == "rise" }]
        set edge [lindex [$launch waveform] [expr { $rising ? 0 : 1 }]]
        set value [expr { [$path_end data_arrival_time] - [dict get $fields crpr] - $edge }]
        set type [expr { $rising ? "rising_edge" : "falling_edge" }]
        foreach clock_port [dict get $clock_ports [get_name $launch]] {
          keep [list $name $clock_port $type $data $side] [ns $value]
        }
      }
    }
  }
}

# A clock generated on an output port would give that port an arc from itself in the model.
# Without it the port gets clock-to-output arcs from the master's port, replaced below.
foreach {name clock} $forwarded {
  puts "$clock: generated on output $name, left out of the timing model"
  delete_generated_clock [get_clocks $clock]
}

write_timing_model -library_name nerine_$::env(VIEWS_CORNER) -cell_name nerine $::env(VIEWS_LIB)

# Rewrite of the model. write_timing_model leaves the derates out, so every check and output arc
# takes its figure from above. One delay per arc cannot be early and late at once, so the model is
# written twice: a late one for max paths and an early one for min paths. Each output table is
# moved as a whole to meet its figure at the output load of the constraints.
set loads {}
foreach port [all_outputs] {
  dict set loads [get_full_name $port] [sta::capacitance_sta_ui [expr {
    [sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max] }]]
}

proc table_at { index values load } {
  set at 1
  while { $at < [llength $index] - 1 && [lindex $index $at] < $load } {
    incr at
  }
  set low [lindex $index [expr { $at - 1 }]]
  set fraction [expr { ($load - $low) / ([lindex $index $at] - $low) }]
  return [expr { [lindex $values [expr { $at - 1 }]] * (1 - $fraction) + [lindex $values $at] * $fraction }]
}

proc number_list { line } {
  regexp {"(.*)"} $line -> text
  return [lmap value [split $text ,] { string trim $value }]
}

proc move_tables { group targets load } {
  set lines {}
  set table ""
  foreach line $group {
    regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table
    if { [regexp {^\s*index_1\(} $line] } {
      set index [number_list $line]
    } elseif { [regexp {^(\s*)values\(} $line -> indent] && [dict exists $targets $table] } {
      set values [number_list $line]
      set at_load [expr { [llength $values] == 1 ? [lindex $values 0] : [table_at $index $values $load] }]
      set shift [expr { [dict get $targets $table] - $at_load }]
      set values [lmap value $values { format %.5f [expr { $value + $shift }] }]
      set line "${indent}values(\"[join $values ,]\");"
    }
    lappend lines $line
  }
  return $lines
}

proc figure { key } {
  global figures used
  if { ![dict exists $figures $key] } {
    fail "no figure for [join $key {, }] of the written model"
  }
  dict set used $key 1
  return [dict get $figures $key]
}

proc timing_groups { pin group side } {
  global forwarded loads
  set related ""
  set type ""
  foreach line $group {
    regexp {related_pin : "(.*)";} $line -> related
    regexp {timing_type : (\w+);} $line -> type
  }
  switch -glob -- $type {
    setup_* - hold_* {
      set targets {}
      foreach data {rise fall} {
        if { [lsearch -regexp $group "^\\s*${data}_constraint\\("] >= 0 } {
          dict set targets ${data}_constraint [figure [list $pin $related $type $data]]
        }
      }
      return [move_tables $group $targets 0]
    }
    rising_edge - falling_edge {
      if { ![dict exists $forwarded $pin] } {
        set targets [dict create cell_rise [figure [list $pin $related $type rise $side]] \
                       cell_fall [figure [list $pin $related $type fall $side]]]
        return [move_tables $group $targets [dict get $loads $pin]]
      }

      # The forwarded clock passes straight through from its master's pin.
      if { $type == "falling_edge" } {
        return {}
      }
      set group [lmap line $group {
        regsub {timing_type : rising_edge;} $line "timing_sense : positive_unate;\n        timing_type : combinational;"
      }]
      set targets [dict create cell_rise [figure [list $pin rise $side]] \
                     cell_fall [figure [list $pin fall $side]]]
      return [move_tables $group $targets [dict get $loads $pin]]
    }
  }
  return $group
}

set file [open $::env(VIEWS_LIB)]
set written [split [string trimright [read $file] \n] \n]
close $file

set used {}
foreach side {late early} path [list $::env(VIEWS_LIB) $::env(VIEWS_LIB_EARLY)] {
  set lines {}
  set pin ""
  set group {}
  foreach line $written {
    if { $group != {} } {
      lappend group $line
      incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
      if { $depth == 0 } {
        lappend lines {*}[timing_groups $pin $group $side]
        set group {}
      }
      continue
    }
    regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin
    if { [regexp {^\s*timing\(\)\s*\{} $line] } {
      set group [list $line]
      set depth 1
      continue
    }
    if { $side == "early" } {
      regsub {^library \((.*)\)} $line {library (\1_early)} line
    }
    lappend lines $line
  }
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

foreach key [dict keys $figures] {
  if { ![dict exists $used $key] } {
    fail "the written model has no arc for [join $key {, }]"
  }
}
puts "timing model: $::env(VIEWS_LIB) (late) and $::env(VIEWS_LIB_EARLY) (early), [dict size $used] figures"
