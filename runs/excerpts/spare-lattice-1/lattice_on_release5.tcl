proc fail_stage {message} {
  puts "FAIL: $message"
  exit 1
}
read_db /var/cache/gherla-epq/rel13/build/flow/2_floorplan.odb
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
foreach inst [$block getInsts] {
  if {[string match *g_revision* [$inst getName]]} {
    $inst setPlacementStatus NONE
  }
}
puts "removed $removed spares of release-5"
source $::env(SCRIPTS_DIR)/spare_cells.tcl
write_db $::env(REPORT_DIR)/2_floorplan_lattice.odb
