# Parasitics of a stage's database (STAGE) in a session of its own, one SPEF
# file for each corner: SPEF_slow with the wire capacitance of the kit's
# nominal rules times 1.12, SPEF_fast times 0.88, as sign-off takes them.
source $::env(FLOW_DIR)/common.tcl
set rc_scale(slow) 1.12
set rc_scale(fast) 0.88
read_stage $::env(STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
# adjust_rc scales the extracted values, not the last adjusted ones.
foreach scene {slow fast} {
  adjust_rc -cc_factor $rc_scale($scene) -gndc_factor $rc_scale($scene)
  write_spef $::env(SPEF_$scene)
}
