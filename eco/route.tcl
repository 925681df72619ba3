foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set_thread_count $::env(ECO_THREADS)

# The layers named for the change must be a run of metals with the cuts between them.
set metals {}
set names {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] in {ROUTING CUT} } {
    lappend names [$layer getName]
    if { [$layer getType] == "ROUTING" && [$layer getName] in $::env(ECO_LAYERS) } {
      lappend metals [$layer getName]
    }
  }
}
set first [lsearch $names [lindex $metals 0]]
set last [lsearch $names [lindex $metals end]]
if { [lsort [lrange $names $first $last]] != [lsort $::env(ECO_LAYERS)] } {
  utl::error FLW 130 "ECO_LAYERS ($::env(ECO_LAYERS)) is not a run of metals and the cuts between them"
}
set bottom [lindex $metals 0]
set top [lindex $metals end]

# Only the nets to route are regular here, so they are all that the routers see to route.
set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
write_def $::env(ECO_ROUTED_DEF)
