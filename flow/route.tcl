# Routing of aoa_top: global route, repair, antennas, fill and detailed route, written as the stage route
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/signoff_timing.tcl
read_stage cts
set ::clock_tree_built 1
setup_timing
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set summary [open $reports/route_summary.txt w]
fconfigure $summary -buffering line

# a miss: setup or hold within its margin, or a slew or load over its limit
proc misses {} {
  global setup_margin route_hold_margin
  set setup 1e9
  set hold 1e9
  foreach scene {slow fast} {
    set setup [expr {min($setup, [sta::worst_slack -scene $scene -max])}]
    set hold [expr {min($hold, [sta::worst_slack -scene $scene -min])}]
  }
  return [expr {$setup < $setup_margin || $hold < $route_hold_margin ||
    [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}]
}

# Overflow markers of the congestion report, counted in tiles of 100 um, so
# a failed global route says where it is crowded.
proc congestion_tiles {file} {
  set tiles {}
  set channel [open $file]
  foreach {-> x y layer} [regexp -all -inline -line {bbox = \( ([\d.]+), ([\d.]+) \) - \( [\d.]+, [\d.]+ \) on Layer (\S+)} [read $channel]] {
    dict incr tiles [format "x %4d to %4d um, y %4d to %4d um, %s" [expr {int($x / 100) * 100}] \
      [expr {int($x / 100) * 100 + 100}] [expr {int($y / 100) * 100}] [expr {int($y / 100) * 100 + 100}] $layer]
  }
  close $channel
  return [lrange [lsort -stride 2 -index 1 -integer -decreasing $tiles] 0 39]
}

proc route_globally {report} {
  global summary build
  if {[catch {global_route -congestion_report_file $report -verbose} message]} {
    puts $summary "global route failed: $message"
    puts $summary "most crowded tiles, markers each:"
    foreach {tile count} [congestion_tiles $report] {
      puts $summary "  $tile: $count"
    }
    close $summary
    write_db $build/route_failed.odb
    error "global route failed, see the route summary: $message"
  }
}

# supply via stacks at the macro pin edges
# The core grid joins every Metal1 rail to each TopMetal1 strap that crosses
# it, also in the rows of the halo. Where such a stack stands right above a
# macro pin, its Metal2 pad shorts the pin's only access, so the stacks that
# lie wholly in the halo at a pin edge are removed. Their rails stay joined
# to the straps beyond the halo, and check_power_grid confirms it.
set cleared 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  set x1 [expr {[$box xMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] - $halo}]
    set y2 [$box yMin]
  } else {
    set y1 [$box yMax]
    set y2 [expr {[$box yMax] + $halo}]
  }
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] in {Metal1 TopMetal1}} {
          continue
        }
        if {[$shape xMin] >= $x1 && [$shape xMax] <= $x2 && [$shape yMin] >= $y1 && [$shape yMax] <= $y2} {
          odb::dbSBox_destroy $shape
          incr cleared
        }
      }
    }
  }
}
puts $summary "supply shapes cleared at macro pin edges: $cleared"
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/route_power_grid_$net.rpt
}

# global route
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
pin_access
route_globally $reports/congestion.rpt
puts $summary "global route: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
puts $summary "after global route"
write_slack_summary $summary

# repair at global route, only where timing, slew or load misses
if {[misses]} {
  set start [clock seconds]
  repair_design -match_cell_footprint
  repair_timing -setup -setup_margin $setup_margin -max_iterations $setup_repair_iterations -match_cell_footprint
  repair_timing -hold -hold_margin $route_hold_margin -match_cell_footprint
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
  # Global routing takes under a minute here, so it runs again in full
  # rather than incrementally, which left overflow after the hold buffers.
  detailed_placement
  route_globally $reports/congestion_repair.rpt
  estimate_parasitics -global_routing
  puts $summary "repair at global route: [expr {[clock seconds] - $start}] s"
  write_slack_summary $summary
}

# antennas
lassign $antenna_diode diode_master
repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose -report_file_name $reports/route_check_placement.rpt

# Fill cells go in before detailed routing, so the router sees them. Decap
# cells are left out, because they break M1.b at sign-off.
filler_placement $fill_cells
check_placement -verbose -report_file_name $reports/route_check_placement.rpt

# detailed route
proc route_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

proc antenna_violations {} {
  return [check_antennas -report_file $::reports/antennas.rpt]
}

# A checkpoint ahead of detailed routing, for experiments with the router
write_db $build/grt.odb

# The router stops after route_iterations. Its markers go to a report every
# five iterations, so a run that stalls shows where.
set start [clock seconds]
set route_args [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args
puts $summary "detailed route: [expr {[clock seconds] - $start}] s"

# Each round of antenna repair on the routed design needs room for the
# diodes, so the fill goes out and comes back around it.
set round 0
while {[antenna_violations] && $round < 2} {
  incr round
  set start [clock seconds]
  remove_fillers
  repair_antennas $diode_master -iterations 1
  filler_placement $fill_cells
  detailed_route {*}$route_args
  puts $summary "antenna round $round: [expr {[clock seconds] - $start}] s"
}
global_connect
check_placement -verbose -report_file_name $reports/route_check_placement.rpt

set violations [route_violations $reports/route_drc.rpt]
set antennas [antenna_violations]
puts $summary "router violations: $violations"
puts $summary "antenna violations: $antennas"
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $diode_master} {
    incr diodes
  }
}
puts $summary "antenna diodes: $diodes"

if {$violations} {
  close $summary
  write_db $build/route_failed.odb
  error "$violations routing violations remain, see $reports/route_drc.rpt"
}
write_stage route
report_wire_length -summary

# timing on the written stage's parasitics, extracted and scaled for each
# corner as sign-off does, in the flow's view and in sign-off's
set spefs [signoff_parasitics route]
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
}
puts $summary "after detailed route, extracted"
write_slack_summary $summary
write_signoff_summary $summary route $spefs
puts $summary "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count], fanout violations [sta::max_fanout_violation_count] (antenna diodes count as loads)"
write_clock_summary $summary
close $summary

report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $reports/route_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/route_hold_paths.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 >> $reports/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
puts [read [set channel [open $reports/route_summary.txt]]][close $channel]
