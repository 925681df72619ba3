# standalone runs name their databases, the flow uses the loaded one
if { [info exists ::env(SCAN_INPUT_DB)] } {
  read_db $::env(SCAN_INPUT_DB)
}
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_scan_flop { inst } {
  return [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]
}

proc is_first_stage { inst } {
  set name [$inst getName]
  return [expr { [string match *sync_meta* $name] || [string match *rst_meta* $name] }]
}

# scan ports
set scan_in {}
set scan_out {}
set chain_heads {}
for { set i 0 } { $i < $chain_count } { incr i } {
  set pad_in [[[$block findBTerm "adc_data\[$i\]"] getNet] getITerms]
  foreach iterm $pad_in {
    set core_pin [[$iterm getInst] findITerm p2c]
    if { $core_pin != "NULL" } {
      lappend scan_in [$core_pin getNet]
    }
  }

  # Each chain starts at the input register of its own scan input pad. The pad's net then has
  # one flop to reach in both modes, and the hold delay that shift mode needs there stays inside
  # the functional input budget.
  set head ""
  foreach iterm [[lindex $scan_in end] getITerms] {
    if { [[$iterm getMTerm] getName] == "D" && [is_scan_flop [$iterm getInst]] } {
      set head [$iterm getInst]
    }
  }
  if { $head == "" } {
    utl::error FLW 76 "no input register on the scan input adc_data\[$i\]"
  }
  lappend chain_heads $head
  foreach iterm [[[$block findBTerm "ul_data\[$i\]"] getNet] getITerms] {
    if { [[$iterm getInst] findITerm c2p] != "NULL" } {
      set out_pad [$iterm getInst]
    }
  }

  # the tie cell stands in the fan-in of the pad, a few gates back behind the output delay
  set tie ""
  set frontier [list [[$out_pad findITerm c2p] getNet]]
  for { set level 0 } { $level < 9 && $tie == "" } { incr level } {
    set next {}
    foreach net $frontier {
      set driver [net_driver $net]
      if { $driver == "" } {
        continue
      }
      set cell [$driver getInst]
      if { [[$cell getMaster] getName] == "sg13g2_tielo" } {
        set tie $cell
        break
      }
      if { [[$cell getMaster] isSequential] } {
        continue
      }
      foreach iterm [$cell getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  if { $tie == "" } {
    utl::error FLW 70 "no scan output tie cell behind [$out_pad getName]"
  }
  lappend scan_out $tie
}

# clock control flops
# A flop that gates or selects a clock must keep its value while shifting, so it
# stays out of the chains with its scan input on its own output. Clock gates with a
# test enable are open during shift and are traced through their clock pin only.
set clock_nets {}
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } {
    dict set clock_nets [[$inst findITerm CLK] getNet] 1
  }
}
set cone [dict keys $clock_nets]
set seen $clock_nets
set control_flops {}
for { set level 0 } { $level < 8 && [llength $cone] > 0 } { incr level } {
  set next {}
  foreach net $cone {
    set driver [net_driver $net]
    if { $driver == "" } {
      continue
    }
    set cell [$driver getInst]
    if { [is_scan_flop $cell] } {
      dict set control_flops $cell 1
      continue
    }
    if { [[$cell getMaster] isBlock] || [[$cell getMaster] isPad] } {
      continue
    }
    set inputs {}
    if { [string match sg13g2_slgcp_* [[$cell getMaster] getName]] } {
      set inputs [list [$cell findITerm CLK]]
    } else {
      foreach iterm [$cell getITerms] {
        if { [$iterm isInputSignal] } {
          lappend inputs $iterm
        }
      }
    }
    foreach iterm $inputs {
      set in_net [$iterm getNet]
      if { $in_net != "NULL" && ![dict exists $seen $in_net] } {
        dict set seen $in_net 1
        lappend next $in_net
      }
    }
  }
  set cone $next
}
foreach flop [dict keys $control_flops] {
  utl::info FLW 71 "[$flop getName] controls a clock and stays out of the chains"
}

# clock branches
# Shift cycles are counted on rising edges, so a flop on an inverted clock would take half a
# cycle and break the count of its chain.
set branches {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] || [dict exists $control_flops $inst] || [lsearch -exact $chain_heads $inst] >= 0 } {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set driver [net_driver $clock]
  if { $driver != "" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 72 "[$inst getName] shifts on a falling edge"
  }
  dict lappend branches $clock $inst
}

# serpentine order within a branch, branches from west to east
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set branch_order {}
dict for {clock flops} $branches {
  set sum_x 0
  foreach flop $flops {
    incr sum_x [lindex [$flop getLocation] 0]
  }
  lappend branch_order [list $clock [expr { $sum_x / [llength $flops] }]]
}
set sequence {}
foreach entry [lsort -integer -index 1 $branch_order] {
  set clock [lindex $entry 0]
  set flops [dict get $branches $clock]
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set x_min [expr { min($x_min, $x) }]
    set x_max [expr { max($x_max, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
  }
  set area [expr { double($x_max - $x_min + $row_height) * ($y_max - $y_min + $row_height) }]
  set band [expr { max($row_height, int(2.0 * sqrt($area / [llength $flops]))) }]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set stripe [expr { ($x - $x_min) / $band }]
    set along [expr { $stripe % 2 ? -$y : $y }]
    lappend keyed [list $flop $stripe $along $x]
  }
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]] {
    lappend sequence [list [lindex $item 0] $clock]
  }
}

# equal cuts
set total [llength $sequence]
set base [expr { $total / $chain_count }]
set extra [expr { $total % $chain_count }]
set chains {}
set start 0
for { set i 0 } { $i < $chain_count } { incr i } {
  set length [expr { $base + ($i < $extra ? 1 : 0) }]
  set head [lindex $chain_heads $i]
  set chain [linsert [lrange $sequence $start [expr { $start + $length - 1 }]] 0 \
    [list $head [[$head findITerm CLK] getNet]]]
  incr start $length

  # A synchronizer's first stage may feed only a flop of its own clock branch, never the scan
  # output or a lockup latch, so each one is moved ahead of a flop of its branch in the chain.
  set k 1
  while { $k < [llength $chain] } {
    lassign [lindex $chain $k] flop clock
    set next_clock [lindex $chain [expr { $k + 1 }] 1]
    if { ![is_first_stage $flop] || $next_clock == $clock } {
      incr k
      continue
    }
    set rest [lreplace $chain $k $k]
    set target -1
    for { set j 1 } { $j < [llength $rest] } { incr j } {
      lassign [lindex $rest $j] other other_clock
      if { $other_clock == $clock && ![is_first_stage $other] } {
        set target $j
        break
      }
    }
    if { $target < 0 } {
      utl::error FLW 77 "[$flop getName] has no flop of its clock branch to feed in chain $i"
    }
    set chain [linsert $rest $target [list $flop $clock]]
    if { $target > $k } {
      continue
    }
    incr k
  }
  lappend chains $chain
}

# stitching
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set drive_master [$db findMaster sg13g2_buf_4]
set hop_limit 250.0
set drive_count 0
set latches {}
set list_lines {}
set latch_count 0
for { set i 0 } { $i < $chain_count } { incr i } {
  set previous [lindex $scan_in $i]
  set previous_clock ""
  set position 0
  foreach element [lindex $chains $i] {
    lassign $element flop clock
    if { $previous_clock != "" && $clock != $previous_clock } {
      set name "scan_lockup_${i}_$latch_count"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm Q] connect $latch_net

      # The latch is placed beside the launching flop, on whose clock branch it is, because beside
      # the receiving flop it needs adc tree branches across the die. It opens half a cycle after
      # the launch, so its output has the other half to reach the next flop's SCD.
      set launch $previous_flop
      lassign [$launch getLocation] x y
      set width [[$launch getMaster] getWidth]
      $latch setOrient [$launch getOrient]
      $latch setLocation [expr { $x + $width }] $y
      $latch setPlacementStatus PLACED
      $tie setOrient [$launch getOrient]
      $tie setLocation [expr { $x + $width + [$latch_master getWidth] }] $y
      $tie setPlacementStatus PLACED
      lappend latches $latch $tie
      set previous $latch_net

      # A long hop starts at a buffer beside the latch, because the latch has only the half cycle
      # after it opens, less the skew between the branches.
      lassign [$flop getLocation] next_x next_y
      set hop [expr { double(abs($next_x - $x) + abs($next_y - $y)) / [$block getDbUnitsPerMicron] }]
      if { $hop > $hop_limit } {
        set drive [odb::dbInst_create $block $drive_master "${name}_drive"]
        set drive_net [odb::dbNet_create $block "${name}_hop"]
        [$drive findITerm A] connect $latch_net
        [$drive findITerm X] connect $drive_net
        $drive setOrient [$launch getOrient]
        $drive setLocation [expr { $x + $width + [$latch_master getWidth] + [$tie_master getWidth] }] $y
        $drive setPlacementStatus PLACED
        lappend latches $drive
        set previous $drive_net
        incr drive_count
      }

      lappend list_lines "$i $position $name [$previous_clock getName] lockup"
      incr position
      incr latch_count
    }
    set scan_pin [$flop findITerm SCD]
    $scan_pin disconnect
    $scan_pin connect $previous
    lappend list_lines "$i $position [$flop getName] [$clock getName] flop"
    incr position
    set previous [[$flop findITerm Q] getNet]
    set previous_clock $clock
    set previous_flop $flop
  }

  # the chain end takes over the loads of the tie cell
  set tie [lindex $scan_out $i]
  set tie_net [[$tie findITerm L_LO] getNet]
  foreach iterm [$tie_net getITerms] {
    if { [$iterm getInst] != $tie } {
      $iterm disconnect
      $iterm connect $previous
    }
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}

# legalization
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [$inst getLocation]
}
detailed_placement
check_placement
set moved 0
set total_move 0
set worst_move 0
dict for {inst location} $before {
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set move [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  if { $move > 0 } {
    incr moved
    incr total_move $move
    set worst_move [expr { max($worst_move, $move) }]
  }
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 73 [format "legalization moved %d cells, %.2f um in total, %.2f um at most" \
  $moved [expr { double($total_move) / $dbu }] [expr { double($worst_move) / $dbu }]]

global_connect

set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
utl::info FLW 74 "scan chains of $lengths flops, $latch_count lockup latches ($drive_count with a buffer on a hop over $hop_limit um), [dict size $control_flops] clock control flops left out"

# chain list for the shift simulation
if { [info exists ::env(SCAN_CHAIN_LIST)] } {
  set list_path $::env(SCAN_CHAIN_LIST)
} else {
  set list_path $::env(RESULTS_DIR)/scan_chains.txt
}
set list_file [open $list_path w]
puts $list_file "# chain position instance clock kind"
foreach line $list_lines {
  puts $list_file $line
}
close $list_file
utl::info FLW 75 "scan chain list written to $list_path"

if { [info exists ::env(SCAN_OUTPUT_DB)] } {
  write_db $::env(SCAN_OUTPUT_DB)
}
