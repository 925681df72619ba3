# read data registers beside the memory pins
# A register farther than the reach below from its memory pin is moved, with the gates between, into
# the pin channel beside the pin, because the read path has under 2 ns after the access time. Only
# the far ones move, since moving every register fills the channels and the design repair's buffers
# over the memory blocks then find no free row (DPL-0036).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_offset [expr { round(8.0 * $dbu) }]
set reach [expr { round(100.0 * $dbu) }]

proc read_register_cone { iterm depth } {
  set cone {}
  foreach load [[$iterm getNet] getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isPad] } {
      continue
    }
    if { [string match sg13g2_sdfrbpq_* [$master getName]] } {
      if { [[$load getMTerm] getName] == "D" } {
        lappend cone $inst
      }
      continue
    }
    if { $depth == 0 || [string match sg13g2_antenna* [$master getName]] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        set further [read_register_cone $output [expr { $depth - 1 }]]
        if { [llength $further] > 0 } {
          lappend cone $inst {*}$further
        }
      }
    }
  }
  return $cone
}

set moved 0
foreach macro [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$macro getMaster] getName]] } {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set cone [read_register_cone $iterm 2]
    if { [llength $cone] == 0 } {
      continue
    }

    # just outside the macro edge that holds the pin
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set far 0
    foreach inst $cone {
      if { [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] } {
        lassign [$inst getLocation] flop_x flop_y
        if { abs($flop_x - $x) + abs($flop_y - [$pin yMin]) > $reach } {
          set far 1
        }
      }
    }
    if { !$far } {
      continue
    }
    if { [$pin yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin yMax] } {
      set y [expr { [$macro_box yMin] - $channel_offset }]
    } else {
      set y [expr { [$macro_box yMax] + $channel_offset }]
    }
    foreach inst [lsort -unique $cone] {
      if { [$inst getPlacementStatus] == "FIRM" || [$inst getPlacementStatus] == "LOCKED" } {
        continue
      }
      $inst setLocation $x $y
      incr moved
    }
  }
}
utl::info FLW 60 "$moved read data registers and gates moved beside their memory pins"
