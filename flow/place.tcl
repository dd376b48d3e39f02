# Placement of aoa_top: global placement, design repair, detailed placement and reports
source $::env(FLOW_DIR)/common.tcl
read_stage pdn
setup_timing
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# every endpoint constrained
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $reports/check_setup.rpt
set findings [string trim [read [set channel [open $reports/check_setup.rpt]]][close $channel]]
if {$findings ne ""} {
  puts $findings
  error "check_setup found unconstrained or unclocked logic"
}

# global placement
set start [clock seconds]
set place_args [list -density $place_density]
if {$timing_driven} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args
puts "global placement: [expr {[clock seconds] - $start}] s"

# The detailed placer takes a partial blockage for a full one, so the partial
# blockages, which only steer the global placer, end here. So do the hard
# blockages over the bus stage cells, which the detailed placer would take
# for cells off the rows.
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage getMaxDensity] > 0 || $area in [bus_stage_areas]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "partial and stage blockages removed: $removed"

# SRAM pin buffers
puts "SRAM pin buffers: [buffer_far_sram_pins $sram_pin_buffer_distance]"

# repair and legalization
estimate_parasitics -placement
set start [clock seconds]
repair_design -match_cell_footprint
puts "repair_design: [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.rpt

# macros inside the die, on the grid and apart
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros_placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro [$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros_placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros_placed $inst
}

# supply pins
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}
set unreached [unreached_supply_pins]
if {[llength $unreached]} {
  error "macro supply pins off the grid: $unreached"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.rpt
}

write_stage place

# layout picture
write_def $build/place.def
set env(DEF) $build/place.def
set env(PNG) $reports/place.png
set env(LYT) $platform_dir/sg13g2.lyt
set env(LEFS) [concat $tech_lef $cell_lef $macro_lefs]
exec klayout -zz -r $::env(FLOW_DIR)/layout_image.py

# timing at the slow corner, with the hold check at both
estimate_parasitics -placement
proc slack {scene min_max} {
  return [format %.3f [sta::worst_slack -scene $scene -$min_max]]
}
proc tns {scene min_max} {
  return [format %.3f [sta::total_negative_slack -scene $scene -$min_max]]
}

set summary [open $reports/place_summary.txt w]
puts $summary "setup WNS slow: [slack slow max] ns"
puts $summary "setup TNS slow: [tns slow max] ns"
puts $summary "hold WNS slow: [slack slow min] ns"
puts $summary "hold WNS fast: [slack fast min] ns"
puts $summary "hold TNS fast: [tns fast min] ns"

# the fit loop: paths that start and end at its estimate register
set fit_flops [lmap inst [find_instances $fit_estimate] {
  expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
if {![llength $fit_flops]} {
  error "no register matches $fit_estimate"
}
set fit_from [lmap inst $fit_flops {sta::find_pin [$inst getName]/CLK}]
set fit_to [lmap inst $fit_flops {sta::find_pin [$inst getName]/D}]
report_checks -path_delay max -scenes slow -from $fit_from -to $fit_to -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/fit_loop.rpt
set fit_path [lindex [find_timing_paths -path_delay max -from $fit_from -to $fit_to -sort_by_slack] 0]
puts $summary "fit loop slack slow: [format %.3f [get_property $fit_path slack]] ns ([llength $fit_flops] registers)"

# utilization
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts $summary "cells: $cell_count, [format %.0f $cell_area] um2"
puts $summary "utilization: [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
close $summary

report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $reports/setup_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
puts [read [set channel [open $reports/place_summary.txt]]][close $channel]
