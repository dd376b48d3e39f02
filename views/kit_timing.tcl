# Worst setup and hold of aoa_top in one mode at one corner, with the standard
# cells of either the platform's Liberty (as signed off) or the kit's own revision
source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads
set mode $::env(MODE)
set role $::env(ROLE)
set source $::env(CELL_SOURCE)

# Liberty
# Only the standard cells change. The SRAM views are the kit's in both runs.
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $role]
switch $source {
  platform { set cells $platform_dir/lib/sg13g2_stdcell_$corner_name.lib }
  kit { set cells $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib }
  default { error "kit timing: unknown Liberty source $source" }
}
if {![file exists $cells]} {
  error "kit timing: no Liberty $cells"
}
read_liberty $cells
foreach lib $macro_libs($role) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(SPEF)

# constraints
# As at sign-off: the mode's SDC, clocks propagated, recovery, removal and
# gated clock checks on. The port budgets ask for clock arrivals, after which
# the timer keeps each net's reduced model, so the SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(SPEF)

# worst endpoints
set out [open $::env(KIT_TSV).tmp w]
foreach side {max min} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000]
  if {![llength $ends]} {
    error "kit timing: no $side endpoint"
  }
  set worst ""
  set total 0.0
  foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    set total [expr {$total + min($slack, 0.0)}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
    }
  }
  lassign $worst slack pin start
  puts $out [join [list $mode $role $source $side [format %.4f $slack] [format %.4f $total] [llength $ends] $pin $start] \t]
}
close $out
file rename -force $::env(KIT_TSV).tmp $::env(KIT_TSV)
