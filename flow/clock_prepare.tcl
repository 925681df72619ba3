set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port-B clock switch
# The gates of each branch and the test mux after the switch stand beside the output gate, so
# that no clock branch runs a long wire from a small gate ahead of the tree.
foreach out_inst [$block getInsts] {
  if { ![string match *clk_switch.u_out [$out_inst getName]] } {
    continue
  }
  set prefix [string range [$out_inst getName] 0 end-5]
  foreach gate {u_gate_a u_gate_b} {
    [$block findInst $prefix$gate] setLocation {*}[$out_inst getLocation]
  }
  foreach mux_inst [$block getInsts] {
    if { [string match *line_b_clk_mux.u_mux [$mux_inst getName]] } {
      $mux_inst setLocation {*}[$out_inst getLocation]
    }
  }
}

# clock gates
# Each gate is placed at the middle of the registers that it clocks, where the tree builder puts
# their root, because the smallest gate cell cannot drive the wire to that root.
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    continue
  }
  set x 0.0
  set y 0.0
  set loads [[[$inst findITerm GCLK] getNet] getITerms]
  if { [llength $loads] < 2 } {
    continue
  }
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr { $x + $load_x / double([llength $loads] - 1) }]
    set y [expr { $y + $load_y / double([llength $loads] - 1) }]
  }
  lassign [$inst getLocation] gate_x gate_y
  set x [expr { $x - $gate_x / double([llength $loads] - 1) }]
  set y [expr { $y - $gate_y / double([llength $loads] - 1) }]
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
}

# comb memory clocks
# The two comb memories' clock pins stand 805 um apart, so each memory takes its clock from a buffer
# beside its pins to meet the macro's slew limit.
set comb_entries 0
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm A_CLK] getNet]
  if { [[$inst findITerm A_BIST_CLK] getNet] != $clock_net } {
    utl::error FLW 47 "[$inst getName] has its two clock pins on different nets"
  }
  set pin_box [[$inst findITerm A_CLK] getBBox]
  incr comb_entries
  insert_buffer -net [$clock_net getName] \
    -load_pins [list [get_pins [$inst getName]/A_CLK] [get_pins [$inst getName]/A_BIST_CLK]] \
    -buffer_cell sg13g2_buf_16 -buffer_name comb_clock_$comb_entries -net_name comb_clock_entry_$comb_entries \
    -location [list [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }] \
      [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]]
}
utl::info FLW 48 "$comb_entries comb memories clocked through a buffer each"

# Buffers and nets added below take different names, because a netlist with a net and a cell of one
# name cannot be read back.

# test clock muxes
# Each mux drives its tree through a buffer beside it, because the tree builder clones a clock cell
# whose sinks lie far apart and its clone of a mux can leave an input open.
set clock_muxes {}
foreach inst [$block getInsts] {
  if { [string match *clk_mux.u_mux [$inst getName]] } {
    lappend clock_muxes $inst
    set output_net [[$inst findITerm X] getNet]
    lassign [$inst getLocation] x y
    insert_buffer -net [$output_net getName] -buffer_cell sg13g2_buf_16 \
      -buffer_name clock_mux_drive -net_name clock_mux_out -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
}

# adc input registers
# The input registers run 820 um along the west core edge, so each run of neighbouring registers
# gets a clock buffer of its own beside it.
set input_registers {}
foreach bterm [$block getBTerms] {
  if { ![string match {adc_data*} [$bterm getName]] && [$bterm getName] != "adc_frame" } {
    continue
  }
  foreach pad_iterm [[$bterm getNet] getITerms] {
    if { [[$pad_iterm getMTerm] getName] != "pad"
         || ![string match sg13g2_IOPad* [[[$pad_iterm getInst] getMaster] getName]] } {
      continue
    }
    foreach iterm [[[[$pad_iterm getInst] findITerm p2c] getNet] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "D"
           && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] } {
        lappend input_registers [list [lindex [$inst getLocation] 1] $inst]
      }
    }
  }
}
set group_size 5
set input_entries 0
set input_registers [lsort -integer -index 0 $input_registers]
for { set first 0 } { $first < [llength $input_registers] } { incr first $group_size } {
  set group [lrange $input_registers $first [expr { $first + $group_size - 1 }]]
  set pins {}
  set x 0
  set y 0
  foreach entry $group {
    set inst [lindex $entry 1]
    lappend pins [get_pins [$inst getName]/CLK]
    set x [expr { max($x, [lindex [$inst getLocation] 0]) }]
    set y [expr { $y + [lindex $entry 0] / double([llength $group]) }]
  }
  set clock_net [[[lindex $group 0 1] findITerm CLK] getNet]
  incr input_entries
  insert_buffer -net [$clock_net getName] -load_pins $pins -buffer_cell sg13g2_buf_16 \
    -buffer_name adc_input_clock_$input_entries -net_name adc_input_entry_$input_entries \
    -location [list [expr { $x / double($dbu) + 20.0 }] [expr { $y / double($dbu) }]]
}
utl::info FLW 45 "[llength $input_registers] adc input registers clocked through $input_entries buffers beside them"

# clock entry into the memory pin channels
# No layer crosses a line memory block north to south, and the southeast block's channel is closed
# at the core edge. Each clock net's sinks inside a block therefore get a buffer at the channel's
# mouth, and the tree builder gives that net a subtree inside the channel.
# The buffer is not one of the tree builder's own, since the builder skips a net that already holds
# one (CTS-0105).
source $::env(FLOW_SCRIPTS)/line_blocks.tcl
set mouth_gap [expr { round(30.0 * $dbu) }]
set core_box [$block getCoreArea]
set channel_count 0
foreach block_box [line_block_boxes] {
  lassign $block_box bx0 by0 bx1 by1
  set mouth_y [expr { ($by0 + $by1) / 2 }]

  # the mouth facing the die's middle, or the west one where the block is flush with the core edge
  if { $bx1 + $mouth_gap < [$core_box xMax] } {
    set mouth_x [expr { $bx1 + $mouth_gap }]
  } else {
    set mouth_x [expr { $bx0 - $mouth_gap }]
  }

  # Read data registers join their memory's subtree wherever the legalizer left them, because their
  # read path has little time left after the access time.
  set members [dict create]
  foreach inst [$block getInsts] {
    if { [inside_box $block_box {*}[$inst getLocation]] } {
      dict set members $inst 1
    }
    if { ![[$inst getMaster] isBlock] || ![inside_box $block_box {*}[$inst getLocation]] } {
      continue
    }
    set pending {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend pending [list [$iterm getNet] 0]
      }
    }

    # through repair buffers and at most three gates (the enable mux)
    while { [llength $pending] > 0 } {
      lassign [lindex $pending 0] net gates
      set pending [lrange $pending 1 end]
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if { [$master isBlock] || [$master isPad] || ![$load isInputSignal] } {
          continue
        }
        if { [$master isSequential] } {
          if { [[$load getMTerm] getName] == "D" } {
            dict set members $load_inst 1
          }
          continue
        }
        set next_gates [expr { [string match sg13g2_buf_* [$master getName]] ? $gates : $gates + 1 }]
        if { $next_gates > 3 } {
          continue
        }
        foreach output [$load_inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [list [$output getNet] $next_gates]
          }
        }
      }
    }
  }

  # clock pins of the block's members by net
  set sinks [dict create]
  foreach inst [dict keys $members] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] == "NULL" || [$iterm getIoType] != "INPUT" } {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if { $pin == "" || ![get_property $pin is_clock] } {
        continue
      }
      dict lappend sinks [[$iterm getNet] getName] $pin
    }
  }

  dict for {net_name pins} $sinks {
    if { [llength $pins] < 2 } {
      continue
    }
    incr channel_count
    set entry [insert_buffer -net $net_name -load_pins $pins -buffer_cell sg13g2_buf_16 \
      -buffer_name channel_clock_$channel_count -net_name channel_entry_$channel_count \
      -location [list [expr { $mouth_x / double($dbu) }] [expr { $mouth_y / double($dbu) }]]]
    utl::info FLW 42 "[llength $pins] clock pins of $net_name enter a memory channel through [get_full_name $entry]"
  }
}

# core clock trunk
# The first buffer of the core clock stands in the nearest free row to the south pad, and the
# trunk from the pad to it runs on Metal5 and TopMetal1 at twice the width and spacing.
set pad ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
    set pad [$iterm getInst]
  }
}
if { $pad == "" } {
  utl::error FLW 40 "core_clk has no pad"
}
set pin [[$pad findITerm p2c] getBBox]
set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
set first_row_y [[$block getCoreArea] yMin]
set buffer [insert_buffer -net [[[$pad findITerm p2c] getNet] getName] -buffer_cell sg13g2_buf_16 \
  -buffer_name core_clk_trunk -net_name core_clk_trunk \
  -location [list [expr { $pin_x / double($dbu) }] [expr { $first_row_y / double($dbu) }]]]
set buffer [$block findInst [get_full_name $buffer]]
set trunk [[$buffer findITerm A] getNet]

# test clock feed
# The muxes' core inputs take the clock beside the trunk buffer, ahead of the core tree's root, so
# that the adc and link trees and port B do not add the core tree's latency in test mode. Each is
# fed through a buffer of the tree builder's own list, which the builder then leaves alone
# (CTS-0105).
set core_net [[$buffer findITerm X] getNet]
set test_pins {}
set core_pins {}
foreach iterm [$core_net getITerms] {
  if { [$iterm getIoType] != "INPUT" } {
    continue
  }
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if { [lsearch -exact $clock_muxes [$iterm getInst]] >= 0 } {
    lappend test_pins $pin
  } else {
    lappend core_pins $pin
  }
}
set trunk_location [list [expr { [lindex [$buffer getLocation] 0] / double($dbu) }] \
  [expr { [lindex [$buffer getLocation] 1] / double($dbu) }]]
insert_buffer -net [$core_net getName] -load_pins $core_pins -buffer_cell sg13g2_buf_16 \
  -buffer_name core_clk_root -net_name core_clk_tree -location $trunk_location
foreach pin $test_pins {
  insert_buffer -net [$core_net getName] -load_pins [list $pin] -buffer_cell sg13g2_buf_8 \
    -buffer_name core_clk_test -net_name test_clock -location $trunk_location
}
utl::info FLW 44 "[llength $test_pins] test clock mux inputs fed beside the trunk buffer"

# adc test clock delay
# The adc tree is shallower than the core tree, so its test clock passes one delay cell (about
# 0.6 ns at the slow corner) beside its mux, which puts the adc registers near the mean shift-mode
# arrival. Any later, and the hold delay that their scan-mode inputs need lies on the functional
# ADC setup paths as well. The functional clock does not pass the cell.
foreach mux $clock_muxes {
  if { ![string match *u_adc_clk_mux.u_mux [$mux getName]] } {
    continue
  }
  set pin [get_pins [$mux getName]/A1]
  set mux_location [list [expr { [lindex [$mux getLocation] 0] / double($dbu) }] \
    [expr { [lindex [$mux getLocation] 1] / double($dbu) }]]
  insert_buffer -net [[[$mux findITerm A1] getNet] getName] -load_pins [list $pin] \
    -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name adc_test_delay -net_name adc_test_clock \
    -location $mux_location
  utl::info FLW 46 "adc test clock through one delay cell at [$mux getName]"
}

# legalize the switch gates and the trunk buffer
detailed_placement -max_displacement {1000 100}
$buffer setPlacementStatus FIRM

# Twice the width and spacing from Metal2 to TopMetal1, the layers of the trunk's via stacks and of
# its route. Metal1 is left at its default, because the trunk touches it only inside the buffer's
# pin, and a wider Metal1 access there would crowd the cell's own pins.
set lowest [[[ord::get_db_tech] findLayer Metal2] getRoutingLevel]
set highest [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
set trunk_widths {}
set trunk_spacings {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] != "ROUTING" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest } {
    continue
  }
  lappend trunk_widths [$layer getName] [expr { 2.0 * [$layer getWidth] / $dbu }]
  lappend trunk_spacings [$layer getName] [expr { 2.0 * [$layer getSpacing] / $dbu }]
}
create_ndr -name clock_trunk -width $trunk_widths -spacing $trunk_spacings
assign_ndr -ndr clock_trunk -net [$trunk getName]
utl::info FLW 131 "clock trunk rule: widths $trunk_widths, spacings $trunk_spacings"
utl::info FLW 41 "core clock trunk [$trunk getName] to [$buffer getName] at [$buffer getLocation]"

source $::env(FLOW_SCRIPTS)/connect_supplies.tcl
