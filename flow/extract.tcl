# Parasitics of a stage's database (STAGE) into a SPEF file (SPEF), in a session of its own
source $::env(FLOW_DIR)/common.tcl
read_stage $::env(STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF)
