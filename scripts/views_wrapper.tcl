set views $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)
set failures 0

proc fail { reason } {
  global failures
  puts "FAIL: $reason"
  incr failures
}

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_SC_LEF)
read_lef $views/nerine.lef
set master [[ord::get_db] findMaster nerine]
if { $master == "NULL" } {
  puts "FAIL: no macro nerine in $views/nerine.lef"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]

# die ports from the abstract's pins, buses gathered by name
set ports {}
set supplies 0
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    incr supplies
    continue
  }
  set name [$mterm getName]
  set bit -1
  regexp {^(.+)\[(\d+)\]$} $name -> name bit
  set direction [string tolower [$mterm getIoType]]
  if { [dict exists $ports $name] } {
    lassign [dict get $ports $name] direction high low
    dict set ports $name [list $direction [expr { max($high, $bit) }] [expr { min($low, $bit) }]]
  } else {
    dict set ports $name [list $direction $bit $bit]
  }
}
set pins [expr { [llength [$master getMTerms]] - $supplies }]
puts [format "lef: macro nerine, class %s, %.3f x %.3f um, %d signal pins, %d supply pins" \
  [$master getType] $width $height $pins $supplies]
if { [$master getType] != "BLOCK" } {
  fail "macro nerine is of class [$master getType], not BLOCK"
}

# board wrapper: every die port on a port of its own
set verilog [open $::env(VIEWS_WORK)/nerine_board.v w]
puts $verilog "module nerine_board ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
  lassign $port direction high low
  puts $verilog "  $direction [expr { $high < 0 ? {} : "\[$high:$low\] " }]$name;"
}
puts $verilog "  nerine u_die ([join [lmap name [dict keys $ports] { string cat ".$name" "($name)" }] {, }]);"
puts $verilog "endmodule"
close $verilog

# each corner's late model for max paths and its early model for min paths
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner -max $views/nerine_$corner.lib
  read_liberty -corner $corner -min $views/nerine_${corner}_early.lib
}
read_verilog $::env(VIEWS_WORK)/nerine_board.v
link_design nerine_board

# each model: its ports against the abstract's, its arcs, and its own corner
foreach corner $corners {
  foreach model [list nerine_$corner nerine_${corner}_early] {
    set cell [get_lib_cells $model/nerine]
    set model_pins {}
    set iterator [$cell liberty_port_iterator]
    while { [$iterator has_next] } {
      set port [$iterator next]
      if { [$port is_bus] } {
        set members [$port member_iterator]
        while { [$members has_next] } {
          lappend model_pins [[$members next] bus_name]
        }
        $members finish
      } else {
        lappend model_pins [$port bus_name]
      }
    }
    $iterator finish
    set lef_pins {}
    set lef_supplies {}
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } {
        lappend lef_supplies [$mterm getName]
      } else {
        lappend lef_pins [$mterm getName]
      }
    }
    set model_supplies {}
    foreach name $lef_supplies {
      set at [lsearch -exact $model_pins $name]
      if { $at >= 0 } {
        lappend model_supplies $name
        set model_pins [lreplace $model_pins $at $at]
      }
    }
    if { [lsort $model_pins] != [lsort $lef_pins] } {
      fail "$model.lib ports differ from the abstract's signal pins"
    }
    set roles {}
    foreach arcs [$cell timing_arc_sets] {
      dict incr roles [string map {" " _} [$arcs role]]
    }

    # The operating point comes from the first library of the writing session, so it shows the
    # corner that the model was written at.
    set file [open $views/$model.lib]
    set text [read $file]
    close $file
    set nominal {}
    foreach key {nom_voltage nom_temperature} {
      if { [regexp "\n\\s*$key\\s*:\\s*(\[-0-9.\]+)" $text -> value] } {
        lappend nominal $value
      }
    }
    regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> volts decimals minus degrees
    set voltage [expr { double("$volts.$decimals") }]
    set temperature [expr { $minus == "m" ? -$degrees : $degrees }]
    puts [format "liberty %s: %d signal ports, supplies as plain inputs: %s, arcs: %s, nominal %s V %s C" \
      [string range $model 7 end] [llength $model_pins] [expr { $model_supplies == {} ? "none" : [join $model_supplies] }] \
      [join [lmap {role count} $roles { string cat "$role $count" }] {, }] {*}$nominal]
    if { [llength $nominal] != 2 || abs([lindex $nominal 0] - $voltage) > 1e-3
         || abs([lindex $nominal 1] - $temperature) > 1e-3 } {
      fail "$model.lib is characterized at {$nominal}, not $voltage V $temperature C"
    }
  }
}

# floorplan with the die as a placed macro and a 100 um margin
set margin 100
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr { $width + 2 * $margin }] [expr { $height + 2 * $margin }]] \
  -core_area [list 10 10 [expr { $width + 2 * $margin - 10 }] [expr { $height + 2 * $margin - 10 }]]
place_macro -macro_name u_die -location [list $margin $margin] -orientation R0 -exact
set die [[ord::get_db_block] findInst u_die]
set box [$die getBBox]
set placed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { $value / double($dbu) } }]
puts [format "floorplan: u_die %s at (%.3f %.3f) (%.3f %.3f) um" [$die getPlacementStatus] {*}$placed]
if { abs([lindex $placed 2] - [lindex $placed 0] - $width) > 1e-3
     || abs([lindex $placed 3] - [lindex $placed 1] - $height) > 1e-3 } {
  fail "u_die is placed at $placed, not $width x $height um"
}

# The die's functional constraints hold at its boundary as they stand. The reset synchronizers
# that they name lie inside the model and match nothing here.
read_sdc $views/func.sdc

# The die's clock trees and derates are inside the models, so the board's clocks reach the die's
# pins with no latency and the model's arcs are not derated again.
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0 -cell_delay [get_cells u_die]
set_timing_derate -late 1.0 -cell_delay [get_cells u_die]

# Worst slacks of each group of signal ports, against those of the netlist's read-back. Without
# its bound rst_n meets the core_clk pin as an ordinary setup check with the clock's uncertainty,
# so that group need only not be optimistic.
set port_groups {
  adc from {adc_data[*] adc_frame} 0.02
  downlink from {dl_data[*] dl_strobe} 0.02
  uplink to {ul_data[*] ul_valid} 0.02
  straps from {strap[*]} 0.02
  reset from rst_n inf
}
set optimism 0.01

proc group_slack { scene direction ports delay } {
  set slacks [lmap path_end [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -scenes $scene] {
    get_property $path_end slack
  }]
  if { $slacks == {} } {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

set flat {}
foreach corner $corners log $::env(VIEWS_FLAT) {
  if { [catch { open $log } file] } {
    fail "no timing of the netlist for $corner: $file"
    continue
  }
  foreach line [split [read $file] \n] {
    if { [regexp {^views timing ports (\w+): setup (\S+)( ns)?, hold (\S+)} $line -> group setup - hold] } {
      dict set flat $corner $group [list $setup $hold]
    }
  }
  close $file
}

foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts [format "board timing %s: setup %.3f ns, hold %.3f ns" $corner $setup $hold]
  if { abs($setup) > 1e6 || abs($hold) > 1e6 } {
    fail "no path through the model is timed at $corner"
  }
  foreach {group direction ports tolerance} $port_groups {
    if { ![dict exists $flat $corner $group] } {
      fail "the timing of the netlist gives no slacks of $group at $corner"
      continue
    }
    set line {}
    foreach check {setup hold} delay {max min} netlist [dict get $flat $corner $group] {
      set board [group_slack $scene $direction $ports $delay]
      lappend line "$check $board (netlist $netlist)"
      if { $board == "none" || $netlist == "none" } {
        if { $board != $netlist } {
          fail "$group $check at $corner is timed in only one of the board and the netlist"
        }
      } elseif { $board - $netlist > $optimism || abs($board - $netlist) > $tolerance } {
        fail "$group $check at $corner is [format %+.3f [expr { $board - $netlist }]] ns off the netlist's"
      }
    }
    puts "board ports $corner $group: [join $line {, }] ns"
  }
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 3
}

if { $failures } {
  puts "wrapper: FAIL ($failures)"
  exit 1
}
puts "wrapper: PASS"
