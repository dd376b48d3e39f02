# Worst slack of every port group of aoa_top under one SDC at one corner
source $::env(FLOW_DIR)/settings.tcl
sta::set_thread_count $threads
set corner $::env(CORNER)
set role [lindex [split $corner _] 0]
set spef $::env(SPEF)

read_liberty $cell_lib($role)
foreach lib $macro_libs($role) {
  read_liberty $lib
}

# An SDC view is timed in sta on the netlist alone, as a chip team would.
# The project's SDC is timed as sign-off reads it, in openroad on the layout,
# because its helper leaves the SRAMs out of the mean clock arrival only where
# the layout names the macros. In sta it picks a register 2 ps off. Like
# sign-off, this session reads the parasitics before the SDC and again after.
if {[llength [info commands ord::get_db]]} {
  read_db $::env(LAYOUT_ODB)
  read_spef $spef
  set ::clock_tree_built 1
} else {
  read_verilog $::env(NETLIST)
  link_design $top
}

# Every warning while the SDC is read stops the session, because a line that
# the timer skips would leave its paths out of both sides of the comparison.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  ::sta::sta_error $id $message
}
read_sdc $::env(SDC)
rename ::sta::sta_warn ""
rename ::sta::sta_warn_plain ::sta::sta_warn
read_spef $spef

# checks as at sign-off
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# port groups, by interface: name, inputs, outputs
set groups {
  {stave link} {stave_valid stave_index[*] stave_i[*] stave_q[*]} {stave_ready}
  {imaging bus} {bus_in_valid bus_in_data[*]} {bus_out_valid bus_out_data[*]}
  {angle port} {angle_ready} {angle_valid angle_sin[*] angle_weight[*] angle_residual[*] angle_baseline[*] angle_last}
  {register port} {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]} {cfg_ack cfg_rdata[*]}
  {clk_dsp scan ports} {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  {clk_cfg scan ports} {scan_in[7]} {scan_out[7]}
  {resets} {rst_dsp_n rst_cfg_n} {}
}
# scan_en and test_mode are held by case analysis in both modes, so they have no paths to time.
set held {scan_en test_mode}

proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return none
  }
  return [format %.6f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
}

set rows {}
set grouped $held
foreach {name inputs outputs} $groups {
  foreach {direction patterns option} [list in $inputs -from out $outputs -to] {
    if {![llength $patterns]} {
      continue
    }
    set ports [get_ports $patterns]
    lappend grouped {*}[lmap port $ports {get_full_name $port}]
    lappend rows [list "$name $direction" setup [worst max $option $ports]]
    lappend rows [list "$name $direction" hold [worst min $option $ports]]
  }
}
lappend rows [list mode setup [worst max]]
lappend rows [list mode hold [worst min]]

# A port in no group would go unchecked.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $grouped && $name ni $clock_ports} {
    lappend rows [list "$name" ungrouped none]
  }
}

set out [open $::env(SLACKS).tmp w]
puts $out "# group\tcheck\tworst slack ns, $::env(SDC) at $corner"
foreach row $rows {
  puts $out [join $row \t]
}
close $out
file rename -force $::env(SLACKS).tmp $::env(SLACKS)
