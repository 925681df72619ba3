# the sign-off run's own inputs: typical corner, its parasitics, port loads and macro models
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
source $::env(POWER_SDC)

set pins 0
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} continue
  incr pins [llength [get_pins -quiet -of_objects $inst]]
}
puts "POWER pins $pins"

foreach {name path} $::env(POWER_SAIFS) {
  read_saif -scope $::env(POWER_SCOPE) $path

  # annotation count, then the power groups
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]

  set annotated 0
  regexp -line {^saif\s+(\d+)} $annotation -> annotated
  puts "POWER annotated $name $annotated"
  foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
          $line -> group internal switching leakage total]} {
      puts "POWER group $name $group $internal $switching $leakage $total"
    }
  }
}
puts "POWER done"
