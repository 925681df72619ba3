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

# A clock generated on an output port (the forwarded ul_clk) would give that port an arc from
# itself in the model. Without it the port gets a clock-to-output arc from the master's port.
foreach clock [all_clocks] {
  if { [$clock is_generated] } {
    foreach pin [$clock sources] {
      if { [$pin is_top_level_port] && [sta::pin_direction $pin] == "output" } {
        puts "[get_name $clock]: generated on output [get_full_name $pin], left out of the timing model"
        delete_generated_clock $clock
        break
      }
    }
  }
}
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name nerine_$::env(VIEWS_CORNER) -cell_name nerine $::env(VIEWS_LIB)
puts "timing model: $::env(VIEWS_LIB)"
