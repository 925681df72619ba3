# extraction of one eco session's layout
# This runs in a process of its own, because extract_parasitics reorders every wire of the block
# (odb::orderWires) and the detailed router then reads some of them at the memory pins as diagonal
# segments (DRT-1010).
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_EXTRACT_DB)

# the kit's rules and the technology LEF's cut resistances
set tech_lef [open $::env(TECH_LEF)]
set layer ""
while { [gets $tech_lef line] >= 0 } {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
  } elseif { [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $layer != "" } {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if { $tech_layer != "NULL" && [$tech_layer getType] == "CUT" } {
      $tech_layer setResistance $ohms
    }
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name == $layer } {
    set layer ""
  }
}
close $tech_lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
