# Kit-Liberty ECO, placement: release 1.3's final layout timed with the kit's
# standard-cell Liberty (revision 0.1.4, named by STDCELL_LIB_DIR through the
# settings) on its own extraction, setup repaired on the data side and hold
# after it, and only the new and resized cells legalized. Writes place.odb,
# the list of nets whose wires the change removed, and the placed timing.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/signoff_timing.tcl
source $::env(ECO_DIR)/common.tcl
set reports $build/reports
file mkdir $reports
set summary [open $reports/place_summary.txt w]
fconfigure $summary -buffering line
puts $summary "standard cells: $cell_lib(slow), $cell_lib(fast)"
if {![string match */libs.ref/sg13g2_stdcell/lib $cell_lib_dir]} {
  close $summary
  error "kit_liberty: the standard cells must be the kit's own Liberty, not $cell_lib_dir"
}

# The start is release 1.3's final database, copied as this build's start stage.
file copy -force $::env(START_ODB) $build/start.odb

# Sign-off's view of the start under the kit's Liberty: every mode at both
# corners, endpoint slacks in signoff_timing/start_*.tsv. The work list is
# every endpoint under the flow's margins there.
set spefs [signoff_parasitics start]
puts $summary "start, as sign-off times it:"
lassign [write_signoff_summary $summary start $spefs] start_setup start_hold
write_work_list start $reports/work_list_start.tsv

read_db $build/start.odb
read_views
set ::clock_tree_built 1
set block [ord::get_db_block]
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
}
setup_timing
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
}
puts $summary "start, repair session (flow exceptions, both corners):"
write_slack_summary $summary
puts $summary "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
report_checks -path_delay max -scenes slow -group_path_count 20 -digits 3 > $reports/start_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $reports/start_hold_paths.rpt
fit_loop_summary $summary "start"

set before [cell_state]
remove_fillers
# The repair edits a routed database, so the global router follows each
# edit (as in the release flow's ECO stage); its guides of the touched nets
# are made after legalization.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The repair estimates the nets that it changes from placement; every other
# net keeps its extracted parasitics.
estimate_parasitics -placement
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
}

# Slew and load first, where the kit's upper capacitance ends broke a limit;
# then setup on the data side (sizes, buffers that take non-critical loads
# off a critical net, like-pin swaps). Under the kit's upper capacitance
# ends release 1.3's layout reads 80.04 mW at sign-off, over the 80 mW goal,
# so cells with setup slack are then sized down (run k01-b: 1,228 cells,
# mostly buffers of drive 2 and 4 to drive 1, -0.2 mW in the estimate).
# Sizing down before the setup repair spread the misses (k01-c: TNS from
# -0.75 to -4.05 ns). Hold comes last. None of the repairs edits
# a clock net, so the tree stays as it is.
repair_design -slew_margin $kit_slew_margin -cap_margin $kit_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations $setup_repair_iterations \
  -skip_gate_cloning
set recovery_start [cell_state]
repair_timing -recover_power 100 -setup_margin $eco_setup_margin
puts $summary "after power recovery:"
write_slack_summary $summary
puts $summary "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
# A design repair after the recovery stopped on the global router's routes
# of the sized-down cells' nets (runs k01-c and k01-d, RSZ-0074), so each
# cell that the recovery sized down and that now drives a slew or load over
# its limit gets its size back (run k01-b: 13 buffers, 0.30 pF limit).
puts $summary "cells sized down by the recovery: [dict size [set recovered [resized_since $recovery_start]]]"
puts $summary "sizes given back where a limit broke: [restore_overloaded $recovered $reports/recovery_violators.rpt]"
puts $summary "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
# A second setup repair here crashed in its buffer removal (run k01-e,
# signal 11), so the endpoints that the recovery left between 0 and the
# margin go to the routing stage's rounds.
repair_timing -hold -hold_margin $route_hold_margin -repair_tns 100
shift_hold_delays start $summary

puts $summary "start cells put back after the repair shifted them: [legalize_changed $before]"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/place_congestion.rpt
set changes [write_changes $before $reports/place_changes.tsv $build/place_touched_nets.txt]
puts $summary "changes: $changes"

# The wires of each touched net go; the routing stage routes them again.
set channel [open $build/place_touched_nets.txt]
while {[gets $channel name] >= 0} {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $channel

# placed timing: extracted wires on untouched nets, the repair's placement
# estimate on the nets that it changed
puts $summary "placed (extracted wires on untouched nets, placement estimate on touched ones):"
write_slack_summary $summary
puts $summary "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
fit_loop_summary $summary "placed"
report_checks -path_delay max -scenes slow -group_path_count 20 -digits 3 > $reports/place_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $reports/place_hold_paths.rpt
write_stage place
close $summary
puts [read [set channel [open $reports/place_summary.txt]]][close $channel]
