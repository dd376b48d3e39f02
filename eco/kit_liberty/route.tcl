# Kit-Liberty ECO, routing: the nets that the placement stage touched are
# routed again around release 1.3's wires; then, as the release flow's ECO
# stage does, rounds of extraction, sign-off's timing under the kit's
# Liberty, repair on the data side, legalization of the changed cells and
# incremental routing; the split-net check; and the final database, DEF and
# netlist. The stage stops with an error if sign-off's view still misses.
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

# The detailed router keeps the wires that are there, so only the nets
# without wires are routed, along the guides that the caller made.
proc route_unrouted {label} {
  global block reports summary route_iterations diode_master fill_cells
  set start [clock seconds]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  set route_args [list -output_drc $reports/${label}_drc.rpt -droute_end_iter $route_iterations -verbose 1]
  filler_placement $fill_cells
  detailed_route {*}$route_args
  set round 0
  while {[check_antennas -report_file $reports/${label}_antennas.rpt] && $round < 2} {
    incr round
    remove_fillers
    repair_antennas $diode_master -iterations 1
    filler_placement $fill_cells
    detailed_route {*}$route_args
  }
  global_connect
  check_placement -verbose -report_file_name $reports/${label}_check_placement.rpt
  set violations [route_violations $reports/${label}_drc.rpt]
  set antennas [check_antennas -report_file $reports/${label}_antennas.rpt]
  puts $summary "$label: $unrouted nets routed, [expr {[clock seconds] - $start}] s, antenna rounds $round,\
    router violations $violations, antenna violations $antennas"
  if {$violations || $antennas} {
    close $summary
    write_db $::build/${label}_failed.odb
    error "$label: $violations routing and $antennas antenna violations, see $reports/${label}_drc.rpt"
  }
}

proc read_parasitics {stage} {
  set spefs [signoff_parasitics $stage]
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
  return $spefs
}

# sign-off's view and the repair session's; returns 1 where anything lies
# under the margins (setup and hold in sign-off's view, slew, load); sign-off
# judges fanout, which the ECO's buffers keep within the flow's limit
proc under_margins {stage spefs} {
  global summary work_setup_margin work_hold_margin reports
  write_slack_summary $summary
  lassign [write_signoff_summary $summary $stage $spefs] setup hold
  puts $summary "slew violations [sta::max_slew_violation_count], capacitance violations\
    [sta::max_capacitance_violation_count]"
  fit_loop_summary $summary $stage
  set work [write_work_list $stage $reports/work_list_$stage.tsv]
  puts $summary "endpoints under the margins: $work"
  return [expr {$work || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}]
}

set start [clock seconds]
global_route -allow_congestion -congestion_report_file $reports/route_place_congestion.rpt
route_unrouted route_place
write_stage route
set stage route

# Up to eco_rounds rounds on parasitics extracted from the last database.
set eco_rounds 3
for {set round 1} {$round <= $eco_rounds} {incr round} {
  # The SDC's port budgets ask for clock arrivals on extracted wires, so the
  # constraints follow the first parasitics, which are then read again.
  set spefs [read_parasitics $stage]
  if {$round == 1} {
    setup_timing
    dict for {corner spef} $spefs {
      read_spef -corner $corner $spef
    }
  }
  puts $summary "before round $round:"
  if {![under_margins $stage $spefs]} {
    puts $summary "nothing under the margins"
    break
  }
  set before [cell_state]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $kit_slew_margin -cap_margin $kit_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations $setup_repair_iterations \
    -skip_gate_cloning
  repair_timing -hold -hold_margin $route_hold_margin -repair_tns 100
  shift_hold_delays $stage $summary
  puts $summary "start cells put back after the repair shifted them: [legalize_changed $before]"
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/round${round}_congestion.rpt
  set changes [write_changes $before $reports/round${round}_changes.tsv $build/round${round}_touched_nets.txt]
  puts $summary "round $round changes: $changes"
  set touched [split [string trim [read [set channel [open $build/round${round}_touched_nets.txt]]][close $channel]] \n]
  if {![llength $touched]} {
    puts $summary "repair changed nothing"
    filler_placement $fill_cells
    break
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_unrouted round$round
  write_stage eco
  set stage eco
}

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
puts $summary "final:"
write_slack_summary $summary
lassign [write_signoff_summary $summary final $spefs] setup hold
puts $summary "slew violations [sta::max_slew_violation_count], capacitance violations\
  [sta::max_capacitance_violation_count]"
fit_loop_summary $summary final
write_clock_summary $summary
set work [write_work_list final $reports/work_list_final.tsv]
puts $summary "endpoints under the margins: $work"
puts $summary "route stage: [expr {[clock seconds] - $start}] s"
report_checks -path_delay max -scenes slow -group_path_count 20 -digits 3 > $reports/final_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $reports/final_hold_paths.rpt
close $summary
puts [read [set channel [open $reports/route_summary.txt]]][close $channel]
stop_on_miss $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $reports/route_summary.txt
