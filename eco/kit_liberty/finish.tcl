# Kit-Liberty ECO, last step of the routing stage, in a session of its own:
# the split-net check on the last round's stage (FINAL_STAGE), the final
# database, DEF and netlist, sign-off's view of them under the kit's
# Liberty, and an error if any setup or hold slack is negative or a slew or
# load limit is broken.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/signoff_timing.tcl
source $::env(ECO_DIR)/common.tcl
set stage $::env(FINAL_STAGE)
set reports $build/reports
set summary [open $reports/route_summary.txt a]
fconfigure $summary -buffering line
read_stage $stage
set ::clock_tree_built 1
set block [ord::get_db_block]
puts $summary "last stage: $stage"

# Wires that extraction splits keep their shapes and are written again with
# their paths in an order that it joins, as in the release flow's ECO stage.
for {set pass 1} {1} {incr pass} {
  set split_orders [split_nets $stage]
  if {![llength $split_orders]} {
    break
  }
  puts $summary "nets with wires that extraction splits: [lmap line $split_orders {lindex $line 0}]"
  if {$pass > 2 || [lsearch -exact -index 1 $split_orders none] >= 0} {
    close $summary
    error "wires that extraction splits: $split_orders"
  }
  foreach line $split_orders {
    set order [lassign $line name]
    reorder_wire [$block findNet $name] $order
    puts $summary "paths of $name written again in the order $order"
  }
  write_stage $stage
}

write_stage final
write_def $build/final.def
write_verilog $build/final.v

# the final database as sign-off times it, under the kit's Liberty
set spefs [read_parasitics final]
setup_timing
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
}
puts $summary "final:"
write_slack_summary $summary
lassign [write_signoff_summary $summary final $spefs] setup hold
puts $summary "slew violations [sta::max_slew_violation_count], capacitance violations\
  [sta::max_capacitance_violation_count]"
fit_loop_summary $summary final
write_clock_summary $summary
set work [write_work_list final $reports/work_list_final.tsv]
puts $summary "endpoints under the margins: $work"
puts $summary "route stage: [expr {[clock seconds] - $::env(ROUTE_START)}] s"
report_checks -path_delay max -scenes slow -group_path_count 20 -digits 3 > $reports/final_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $reports/final_hold_paths.rpt
close $summary
stop_on_miss $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $reports/route_summary.txt
