# Setup and hold that scan_en and test_mode need at the block's pins, from
# the shift constraints with their case analysis lifted, at one corner
source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads
set corner $::env(CORNER)
set role [lindex [split $corner _] 0]
read_liberty $cell_lib($role)
foreach lib $macro_libs($role) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
read_spef $::env(SPEF)

# A port delay of 0 from the edge at one clock's pin at a time and no
# uncertainty, so the slack to that clock's own registers gives the setup
# and hold that the pin itself needs. Paths to the other clock fall under the
# crossing's bound and are left out.
set_clock_uncertainty 0 [all_clocks]
set controls {scan_en test_mode}
unset_case_analysis [get_ports $controls]

# Paths are sorted by the endpoint's clock here, because find_timing_paths
# with -to a clock crashes this release when a slack is read from its paths.
proc worst_to {port clock side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -from [get_ports $port] -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property [get_property $path endpoint_clock] name] ne $clock} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "scan settle: no $side path from $port to $clock"
  }
  return $worst
}

set out [open $::env(SETTLE_TSV).tmp w]
foreach derated {yes no} {
  if {$derated eq "no"} {
    unset_timing_derate
  }
  foreach clock {clk_dsp clk_cfg} {
    set_input_delay 0 -clock $clock [get_ports $controls]
    set period [get_property [get_clocks $clock] period]
    foreach port $controls {
      set setup [expr {$period - [worst_to $port $clock max]}]
      set hold [expr {-[worst_to $port $clock min]}]
      puts $out [join [list $corner $derated $port $clock [format %.3f $setup] [format %.3f $hold]] \t]
    }
    unset_input_delay -clock $clock [get_ports $controls]
  }
}
close $out
file rename -force $::env(SETTLE_TSV).tmp $::env(SETTLE_TSV)
