# Parasitics of a stage's database (STAGE) in a session of its own, extracted and scaled as sign-off does
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/signoff_timing.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
extract_nominal $build/$stage.spef

# A corner goes to SPEF_<corner> where that is set, else beside the stage.
foreach corner $corners {
  set spef $build/${stage}_$corner.spef
  if {[info exists ::env(SPEF_$corner)]} {
    set spef $::env(SPEF_$corner)
  }
  scale_spef $build/$stage.spef $spef [lindex [dict get $signoff_corners $corner] 2]
}
