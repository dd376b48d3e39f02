# Port timing and clock insertion delay of aoa_top in one mode at one corner, from its own STA on the extracted layout
source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads
set corner $::env(CORNER)
set role [lindex [split $corner _] 0]
read_liberty $cell_lib($role)
foreach lib $macro_libs($role) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)

# The parasitics come after the SDC's set_load, which the delay calculator
# would otherwise miss.
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
read_spef $::env(SPEF)

# Port delays of 0 from the edge at the clock port, and no uncertainty, so
# the slack gives the same setup, hold and clock-to-output as the model.
set_clock_uncertainty 0 [all_clocks]
set mode_ports {
  func {
    clk_dsp {stave_valid stave_index* stave_i* stave_q* bus_in_* angle_ready} {stave_ready bus_out_* angle_valid angle_sin* angle_weight* angle_residual* angle_baseline* angle_last}
    clk_cfg {cfg_req cfg_write cfg_addr* cfg_wdata*} {cfg_ack cfg_rdata*}
  }
  shift {
    clk_dsp {rst_dsp_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    clk_cfg {rst_cfg_n scan_in[7]} {scan_out[7]}
  }
}
set ports [dict get $mode_ports $::env(MODE)]
foreach {clock inputs outputs} $ports {
  set_input_delay 0 -clock $clock [get_ports $inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]
}

set out [open $::env(COMPARE_TSV) w]
puts $out "# port\tcheck\tclock\tcorner\tvalue ns with the SDC's derates\tvalue ns without"
proc worst_slack {side args} {
  set ends [find_timing_paths -path_delay $side {*}$args]
  if {![llength $ends]} {
    return ""
  }
  return [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
}

proc port_rows {} {
  global ports
  set rows {}
  foreach {clock inputs outputs} $ports {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $inputs] {
      set late [worst_slack max -from $port]
      set early [worst_slack min -from $port]
      if {$late ne ""} {
        lappend rows [list [get_full_name $port] setup $clock [expr {$period - $late}]]
      }
      if {$early ne ""} {
        lappend rows [list [get_full_name $port] hold $clock [expr {-$early}]]
      }
    }
    foreach port [get_ports $outputs] {
      set late [worst_slack max -to $port]
      set early [worst_slack min -to $port]
      if {$late ne ""} {
        lappend rows [list [get_full_name $port] clock_to_output_max $clock [expr {$period - $late}]]
      }
      if {$early ne ""} {
        lappend rows [list [get_full_name $port] clock_to_output_min $clock $early]
      }
    }
  }
  return $rows
}

# register clock pins, macros aside, and the SRAM clock pins: min, mean and max latency
proc latency_rows {} {
  set registers {}
  set macros {}
  foreach pin [sta::all_registers -clock_pins] {
    set clock [lindex [get_property $pin clocks] 0]
    if {$clock eq ""} {
      continue
    }
    set clock [get_property $clock name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
      dict lappend macros $clock $early $late
    } else {
      dict lappend registers $clock $early $late
    }
  }
  set rows {}
  foreach {kind found} [list registers $registers macros $macros] {
    dict for {clock values} $found {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend rows [list $kind latency_min $clock [tcl::mathfunc::min {*}$values]]
      lappend rows [list $kind latency_mean $clock $mean]
      lappend rows [list $kind latency_max $clock [tcl::mathfunc::max {*}$values]]
    }
  }
  return $rows
}

set derated [concat [port_rows] [latency_rows]]
unset_timing_derate
set plain [concat [port_rows] [latency_rows]]
foreach row $derated other $plain {
  lassign $row name check clock value
  if {[lrange $other 0 2] ne [list $name $check $clock]} {
    error "compare: rows out of step at $name $check"
  }
  puts $out [format "%s\t%s\t%s\t%s\t%.4f\t%.4f" $name $check $clock $corner $value [lindex $other 3]]
}
close $out
