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

# core clock trunk
# The first buffer of the core clock stands in the nearest free row to the south pad, and the
# trunk from the pad to it runs on Metal5 at twice the width and spacing.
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

# legalize the switch gates and the trunk buffer; the buffer moves along the first row past the
# line memory block that faces the pad
detailed_placement -max_displacement {1000 100}
$buffer setPlacementStatus FIRM

set metal5 [[ord::get_db_tech] findLayer Metal5]
create_ndr -name clock_trunk \
  -width [list Metal5 [expr { 2.0 * [$metal5 getWidth] / $dbu }]] \
  -spacing [list Metal5 [expr { 2.0 * [$metal5 getSpacing] / $dbu }]]
assign_ndr -ndr clock_trunk -net [$trunk getName]
utl::info FLW 41 "core clock trunk [$trunk getName] to [$buffer getName] at [$buffer getLocation]"

source $::env(FLOW_SCRIPTS)/connect_supplies.tcl
