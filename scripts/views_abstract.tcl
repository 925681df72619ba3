read_db $::env(VIEWS_DB)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "abstract: $::env(VIEWS_LEF)"

# Fillers, pad spacers, corners and bond pads carry no logic and stay out of the netlist, as in
# the flow's own. The antenna diodes stay in, because the extracted parasitics connect them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach type {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_WELLTAP ENDCAP*} {
      if { [string match $type [$master getType]] } {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
puts "netlist: $::env(VIEWS_NETLIST), [llength $physical] physical-only masters left out"
