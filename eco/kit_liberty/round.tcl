# Kit-Liberty ECO, one routing round in a session of its own: reads the
# stage ROUND_STAGE, extracts and times it as sign-off does under the kit's
# Liberty, and where anything lies under the margins repairs it on the data
# side, legalizes the changed cells, routes their nets again and writes
# round<ROUND>.odb. Writes round<ROUND>.status: clean, unchanged or changed.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/signoff_timing.tcl
source $::env(ECO_DIR)/common.tcl
set round $::env(ROUND)
set stage $::env(ROUND_STAGE)
set reports $build/reports
set summary [open $reports/route_summary.txt a]
fconfigure $summary -buffering line
lassign $antenna_diode diode_master
set spefs [open_routed_stage $stage]
set block [ord::get_db_block]

proc status {text} {
  global build round summary
  set channel [open $build/round$round.status w]
  puts $channel $text
  close $channel
  close $summary
}

puts $summary "before round $round ($stage):"
if {![under_margins $stage $spefs]} {
  puts $summary "nothing under the margins"
  status clean
  exit
}
set before [cell_state]
remove_fillers
global_route -start_incremental
repair_design_guarded $summary
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations $setup_repair_iterations \
  -skip_gate_cloning
repair_timing -hold -hold_margin $route_hold_margin -repair_tns 100
shift_hold_delays $stage $summary
puts $summary "cells sized up where a slew or load limit broke: [size_up_overloaded $reports/round${round}_violators.rpt]"
puts $summary "start cells put back after the repair shifted them: [legalize_changed $before]"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/round${round}_congestion.rpt
set changes [write_changes $before $reports/round${round}_changes.tsv $build/round${round}_touched_nets.txt]
puts $summary "round $round changes: $changes"
set touched [split [string trim [read [set channel [open $build/round${round}_touched_nets.txt]]][close $channel]] \n]
if {![llength $touched]} {
  puts $summary "repair changed nothing"
  status unchanged
  exit
}
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_unrouted round$round
write_stage round$round
status changed
