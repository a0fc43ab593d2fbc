set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set stem [file rootname $::env(FLOW_OUTPUT)]

# DEF AND NETLIST
# As the finish stage writes them. The abstract is the base's, since the
# change moves no pin and every layer stays an obstruction.
write_def $stem.def
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
set physical_only {}
foreach name [dict keys $masters] {
  if {[llength [get_lib_cells -quiet $name]] == 0} {
    lappend physical_only $name
  }
}
write_verilog -remove_cells $physical_only $stem.v

write_stage metal_eco
