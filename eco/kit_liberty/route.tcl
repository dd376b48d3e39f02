# Kit-Liberty ECO, routing: the nets that the placement stage touched are
# routed again around release 1.3's wires; then, as the release flow's ECO
# stage does, up to three rounds (round.tcl, each in a session of its own)
# of extraction, sign-off's timing under the kit's Liberty, repair on the
# data side, legalization of the changed cells and incremental routing;
# then the split-net check and the final database, DEF and netlist
# (finish.tcl), which stops with an error if sign-off's view still misses.
# Rounds in one session stopped twice on the global router's routes of an
# untouched net (runs k01-a/r and k01-f, RSZ-0074 at the third round).
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/signoff_timing.tcl
source $::env(ECO_DIR)/common.tcl
read_stage place
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set summary [open $reports/route_summary.txt w]
fconfigure $summary -buffering line
puts $summary "standard cells: $cell_lib(slow), $cell_lib(fast)"
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign $antenna_diode diode_master

set start [clock seconds]
global_route -allow_congestion -congestion_report_file $reports/route_place_congestion.rpt
route_unrouted route_place
write_stage route
close $summary

# Each round reads the stage that the last one wrote and writes
# round<N>.odb if it changed anything; its outcome goes to round<N>.status.
set stage route
set eco_rounds 3
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ::env(ROUND) $round
  set ::env(ROUND_STAGE) $stage
  file delete $build/round$round.status
  exec $::env(OPENROAD) -exit -no_init $::env(ECO_DIR)/round.tcl > $build/logs/round$round.log 2>@1
  set status [string trim [read [set channel [open $build/round$round.status]]][close $channel]]
  if {$status ne "changed"} {
    break
  }
  set stage round$round
}
set ::env(FINAL_STAGE) $stage
set ::env(ROUTE_START) $start
exec $::env(OPENROAD) -exit -no_init $::env(ECO_DIR)/finish.tcl > $build/logs/finish.log 2>@1
puts [read [set channel [open $reports/route_summary.txt]]][close $channel]
