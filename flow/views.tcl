# PARASITICS OF ONE CORNER
# Extracts the final database and writes the corner's SPEF, which the
# hand-off constraints, the timing models and the timing summaries read.
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)
source [file dirname [info script]]/view_libs.tcl

# The kit has one set of extraction rules, so the SPEF of every corner is
# extracted the same way.
read_db $::env(FLOW_INPUT)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/gherla_epq_$corner.spef
