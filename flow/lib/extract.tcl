source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_DB) $::env(EXTRACT_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
file delete $::env(DESIGN_NAME).totCap
