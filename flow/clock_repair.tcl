# The flow leaves out the two generated clocks behind the port-B switch, because with both corners
# in one session they take the slow corner's latency at the fast one. Without them core_clk and
# link_clk both pass the switch, and their pairings at port B are timed like the other crossings.
set_propagated_clock [all_clocks]

# The uplink outputs are left to sign-off, which times them one corner at a time, because a
# forwarded clock's latency mixes the corners of this session. Sign-off reads the committed
# constraints without it.
set_false_path -to [get_ports {ul_data[*] ul_valid}]

# scan_en switches only in test mode, whose shift clock has a 40 ns period
set_max_delay 40.0 -from [get_ports scan_en]

# Clock buffers that serve no pin inside a memory block are moved out of it, to the point between
# driver and loads or the nearest spot outside the halo. Left in the block's channel, their net has
# to leave by the channel's mouth.
source $::env(FLOW_SCRIPTS)/line_blocks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr { round(30.0 * $dbu) }]
set core_box [$block getCoreArea]
set moved 0
foreach block_box [line_block_boxes] {
  lassign $block_box bx0 by0 bx1 by1
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]]
         || ![inside_box $block_box {*}[$inst getLocation]] } {
      continue
    }
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if { [$output getNet] == "NULL" || [$input getNet] == "NULL"
         || [[$output getNet] getSigType] != "CLOCK" } {
      continue
    }
    set pins {}
    set served_inside 0
    foreach iterm [concat [[$output getNet] getITerms] [[$input getNet] getITerms]] {
      if { [$iterm getInst] == $inst } {
        continue
      }
      set box [$iterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { [$iterm getNet] == [$output getNet] && [inside_box $block_box $x $y] } {
        set served_inside 1
      }
      lappend pins [list $x $y]
    }
    if { $served_inside || [llength $pins] == 0 } {
      continue
    }
    set x 0
    set y 0
    foreach pin $pins {
      set x [expr { $x + [lindex $pin 0] / double([llength $pins]) }]
      set y [expr { $y + [lindex $pin 1] / double([llength $pins]) }]
    }
    if { [inside_box [list [expr { $bx0 - $clearance }] [expr { $by0 - $clearance }] \
          [expr { $bx1 + $clearance }] [expr { $by1 + $clearance }]] $x $y] } {
      set best ""
      foreach candidate [list [list [expr { $bx0 - $clearance }] $y] [list [expr { $bx1 + $clearance }] $y] \
                              [list $x [expr { $by0 - $clearance }]] [list $x [expr { $by1 + $clearance }]]] {
        lassign $candidate cx cy
        if { $cx < [$core_box xMin] || $cx > [$core_box xMax] || $cy < [$core_box yMin] || $cy > [$core_box yMax] } {
          continue
        }
        set distance [expr { abs($cx - $x) + abs($cy - $y) }]
        if { $best == "" || $distance < [lindex $best 0] } {
          set best [list $distance $cx $cy]
        }
      }
      lassign $best distance x y
    }
    $inst setLocation [expr { round($x) }] [expr { round($y) }]
    $inst setPlacementStatus PLACED
    incr moved
    utl::info FLW 43 [format "clock buffer %s moved out of a memory block to %.1f %.1f um" [$inst getName] [expr { $x / $dbu }] [expr { $y / $dbu }]]
  }
}
if { $moved > 0 } {
  detailed_placement -max_displacement {1000 200}
}

# Scan inputs get the shift mode's hold check, because the tester drives adc_data[7:0] against the
# core clock pad with no hold margin and the first flop of each chain takes its branch's full
# latency. The functional bound on these paths is kept, which limits the delay that can be inserted.
set scan_inputs [get_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6] adc_data[7]}]
set_min_delay -reset_path 0.0 -from $scan_inputs -to [get_pins -hierarchical */SCD]
set_max_delay 10.0 -ignore_clock_latency -from $scan_inputs -to [get_pins -hierarchical */SCD]

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup and hold on the built trees, sizing free of the cells' footprints
# A single hold pass leaves the port registers, whose clocks arrive late, so a second pass
# takes what is left.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
if { [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.0 } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
detailed_placement
check_placement -verbose
source $::env(FLOW_SCRIPTS)/connect_supplies.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
