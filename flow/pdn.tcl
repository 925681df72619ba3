# supply pins of cells, memories and the analog block
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
add_global_connection -net {VDD} -pin_pattern {^vdd$}
add_global_connection -net {VSS} -pin_pattern {^vss$}
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# core grid
# TopMetal2 lines wider than 5 um keep 5 um to a neighbour that runs beside them for over 50 um.
set ring_width 10.0
set ring_spacing 6.0
set ring_offset 6.0
set strap_width 6.0
set strap_spacing 6.0
set strap_pitch 75.6
set strap_offset 13.6
define_pdn_grid -name {core} -voltage_domains {CORE}
# VSS ring inside and VDD ring outside, in the order of the pad cells' rails
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -starts_with GROUND -connect_to_pads \
  -connect_to_pad_layers {TopMetal1 TopMetal2}
# The cell rails stop at the core edge. Run on to the ring, their via stacks to its TopMetal1
# would fence off the strip between core and pads on Metal2 to Metal5, and that strip is the
# only way along the east edge to the uplink and downlink pads.
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {TopMetal1} -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {5.0} -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# north and south supply pads
# On these edges the ring is TopMetal2 itself, and pdngen drops the TopMetal2 bars that would join a
# pad to it. Each VSS pad therefore gets a TopMetal1 bar from its rail under the VDD ring to the VSS
# ring, and each VDD pad a TopMetal2 bar over the VSS rail onto a TopMetal1 bar under the VDD ring.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set tm1_spacing [[$tech findLayer TopMetal1] getSpacing]
set tm2_spacing [[$tech findLayer TopMetal2] getSpacing]

# pdngen also cuts its ring and straps where a shape of either net comes within two spacings of
# them, so the bars keep three spacings away.
set strap_first [expr { [$core xMin] + round($strap_offset * $dbu) }]
set strap_step [expr { round($strap_pitch * $dbu) }]
set strap_pair [expr { round(($strap_width + $strap_spacing) * $dbu) }]
set strap_keepout [expr { round($strap_width * $dbu / 2) + 3 * $tm1_spacing }]
proc clear_of_straps { x0 x1 } {
  upvar strap_first first strap_step step strap_pair pair strap_keepout keepout
  set widest {0 0}
  set start $x0
  for { set strap [expr { $first + (($x0 - $first) / $step - 1) * $step }] } \
    { $strap - $keepout < $x1 } { incr strap $step } {
    foreach centre [list $strap [expr { $strap + $pair }]] {
      set end [expr { min($x1, $centre - $keepout) }]
      if { $end - $start > [lindex $widest 1] - [lindex $widest 0] } {
        set widest [list $start $end]
      }
      set start [expr { max($start, $centre + $keepout) }]
    }
  }
  if { $x1 - $start > [lindex $widest 1] - [lindex $widest 0] } {
    set widest [list $start $x1]
  }
  return $widest
}

set bar_width [expr { round(20.0 * $dbu) }]
set ring_pitch [expr { round(($ring_width + $ring_spacing) * $dbu) }]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net VDD; set pin_layer TopMetal2; set ring_index 1 }
    sg13g2_IOPadVss { set net VSS; set pin_layer TopMetal1; set ring_index 0 }
    default { continue }
  }
  set pad [$inst getBBox]
  if { [$pad yMax] < [$core yMin] } {
    set inward 1
    set pad_edge [$pad yMax]
    set ring_far [expr { [$core yMin] - round($ring_offset * $dbu) - $ring_index * $ring_pitch }]
  } elseif { [$pad yMin] > [$core yMax] } {
    set inward -1
    set pad_edge [$pad yMin]
    set ring_far [expr { [$core yMax] + round($ring_offset * $dbu) + $ring_index * $ring_pitch }]
  } else {
    continue
  }
  set ring_near [expr { $ring_far - $inward * round($ring_width * $dbu) }]

  # pin nearest the ring
  set pin {}
  foreach { layer rect } [join [[$inst findITerm [string tolower $net]] getGeometries]] {
    set distance [expr { abs(([$rect yMin] + [$rect yMax]) / 2 - $ring_near) }]
    if { [$layer getName] == $pin_layer && ($pin == {} || $distance < [lindex $pin 0]) } {
      set back [expr { $inward > 0 ? [$rect yMin] : [$rect yMax] }]
      set pin [list $distance [$rect xMin] [$rect xMax] $back]
    }
  }
  lassign $pin distance pin_x0 pin_x1 pin_back

  lassign [clear_of_straps $pin_x0 $pin_x1] x0 x1
  set half [expr { min($bar_width, $x1 - $x0) / 2 / $grid * $grid }]
  set x0 [expr { (($x0 + $x1) / 2 - $half) / $grid * $grid }]
  set x1 [expr { $x0 + 2 * $half }]
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  if { $net == "VSS" } {
    odb::dbSBox_create $wire [$tech findLayer TopMetal1] $x0 [expr { min($pin_back, $ring_far) }] \
      $x1 [expr { max($pin_back, $ring_far) }] STRIPE
  } else {
    set tm2_end [expr { $ring_near - 3 * $inward * $tm2_spacing }]
    odb::dbSBox_create $wire [$tech findLayer TopMetal2] $x0 [expr { min($pin_back, $tm2_end) }] \
      $x1 [expr { max($pin_back, $tm2_end) }] STRIPE
    odb::dbSBox_create $wire [$tech findLayer TopMetal1] $x0 [expr { min($pad_edge, $ring_far) }] \
      $x1 [expr { max($pad_edge, $ring_far) }] STRIPE
  }
}

# Memories: their VDD!, VDDARRAY! and VSS! pins run north to south on Metal4, so Metal5 straps
# cross each memory and rise to the core's TopMetal1 straps.
define_pdn_grid -name {memories} -voltage_domains {CORE} -macro -cells {RM_IHPSG13_2P_.*} \
  -grid_over_boundary
add_pdn_stripe -grid {memories} -layer {Metal5} -width {3.0} -spacing {3.0} -pitch {30.0} \
  -offset {6.0}
add_pdn_connect -grid {memories} -layers {Metal4 Metal5}
add_pdn_connect -grid {memories} -layers {Metal5 TopMetal1}

# The comb memories stand with their pins south, so VDD! covers their lower 38.8 um and VDDARRAY!
# their upper 18.9 um. Each VDD strap is offset to cross one of the two.
define_pdn_grid -name {comb_memories} -voltage_domains {CORE} -macro -cells {RM_IHPSG13_1P_.*} \
  -grid_over_boundary
add_pdn_stripe -grid {comb_memories} -layer {Metal5} -width {3.0} -spacing {3.0} -pitch {30.0} \
  -offset {16.0}
add_pdn_connect -grid {comb_memories} -layers {Metal4 Metal5}
add_pdn_connect -grid {comb_memories} -layers {Metal5 TopMetal1}

# analog corner: its TopMetal1 supply pins meet the core's TopMetal2 straps
define_pdn_grid -name {analog} -voltage_domains {CORE} -macro -cells {nerine_analog}
add_pdn_connect -grid {analog} -layers {TopMetal1 TopMetal2}
