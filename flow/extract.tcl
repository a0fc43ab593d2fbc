read_db $::env(FLOW_INPUT)
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUTPUT)
