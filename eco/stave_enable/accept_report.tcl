# Paths into and out of the accept register and through the other new
# registers, timed as sign-off times them, at one corner (CORNER: slow or fast)
# LAYOUT_ODB: the ECO's final database, SPEF: sign-off's SPEF of it at that corner, REPORT: the output file
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/signoff_timing.tcl
set root $::env(ROOT)
set corner $::env(CORNER)

foreach lib [signoff_liberty $corner] {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER [lindex [dict get $signoff_corners $corner] 0] SIGNOFF_ROLE $corner] {
  set ::$name $value
  set ::env($name) $value
}
read_sdc $root/constraints/aoa_func.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(SPEF)

set accept [get_cells u_scaler.out_accept_reg]
set staging [get_cells {u_cfg_regs.stave_enable*_reg u_cfg_regs.enable_loaded_reg}]
set copies [get_cells u_band_table.g_copy*.enable*_reg]
if {[llength $accept] != 1 || [llength $staging] != 21 || [llength $copies] != 40} {
  error "new registers: [llength $accept] accept, [llength $staging] staging, [llength $copies] table bits"
}
set side [expr {$corner eq "slow" ? "max" : "min"}]
set channel [open $::env(REPORT) w]
puts $channel "new registers of the stave enable, $corner corner, func mode, [expr {$side eq "max" ? "setup" : "hold"}], sign-off's Liberty, SDC and SPEF"
foreach {label args} [list \
    "into the accept register" [list -to $accept] \
    "out of the accept register" [list -from $accept] \
    "into the staging register" [list -to $staging] \
    "out of the staging register" [list -from $staging] \
    "into the table's enable bits" [list -to $copies] \
    "out of the table's enable bits" [list -from $copies]] {
  set path [lindex [find_timing_paths -path_delay $side {*}$args -sort_by_slack] 0]
  if {$path eq ""} {
    error "no timed path $label"
  }
  puts $channel [format "%-32s worst slack %7.3f ns, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel
report_checks -path_delay $side -to $accept -format full_clock_expanded -digits 3 >> $::env(REPORT)
report_checks -path_delay $side -from $accept -format full_clock_expanded -digits 3 >> $::env(REPORT)
puts [read [set channel [open $::env(REPORT)]]][close $channel]
