# Stave-enable ECO, routing: the nets that the change touched are routed
# again around the wires of release 1.2, and the final database, DEF and
# netlist are written
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/signoff_timing.tcl
read_stage place
set ::clock_tree_built 1
setup_timing
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set summary [open $reports/route_summary.txt w]
fconfigure $summary -buffering line
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc route_violations {file} {
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Guides come for every net, and the detailed router keeps the wires that
# the placement stage left, so only the touched nets are routed.
set start [clock seconds]
global_route -allow_congestion -congestion_report_file $reports/route_congestion.rpt
puts $summary "global route: [expr {[clock seconds] - $start}] s"
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts $summary "nets without wires before detailed routing: $unrouted"

set start [clock seconds]
lassign $antenna_diode diode_master
set route_args [list -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args
puts $summary "detailed route: [expr {[clock seconds] - $start}] s"
set round 0
while {[check_antennas -report_file $reports/antennas.rpt] && $round < 2} {
  incr round
  remove_fillers
  repair_antennas $diode_master -iterations 1
  filler_placement $fill_cells
  detailed_route {*}$route_args
  puts $summary "antenna round $round"
}
global_connect
check_placement -verbose -report_file_name $reports/route_check_placement.rpt
set violations [route_violations $reports/route_drc.rpt]
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts $summary "router violations: $violations, antenna violations: $antennas"
if {$violations} {
  close $summary
  write_db $build/route_failed.odb
  error "$violations routing violations, see $reports/route_drc.rpt"
}
write_stage route
set stage route

# Nets whose wires extraction cannot join into one tree, and for each an
# order of its paths that it joins (flow/split_nets.py, in a session of its
# own on the written stage): a list of the net's name and the order, or
# "none".
proc split_nets {stage} {
  global build reports summary
  set list $reports/${stage}_split_nets.txt
  set ::env(ODB) $build/$stage.odb
  set ::env(OUT) $list
  exec $::env(OPENROAD) -python -no_splash $::env(FLOW_DIR)/split_nets.py >@ stdout 2>@ stderr
  set found {}
  set channel [open $list]
  while {[gets $channel line] >= 0} {
    lappend found $line
  }
  close $channel
  return $found
}

# Writes the paths of a net's wire again in the order given (indices of the
# present order); the shapes stay as they are.
proc reorder_wire {net order} {
  set wire [$net getWire]
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set found {}
  set path {}
  while {[set op [$dec next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      if {[llength $path]} {
        lappend found $path
      }
      set path [list [list newPath [$dec getLayer] [$dec getWireType]]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lset path 0 [concat [lindex $path 0] [list [$dec getRule]]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend path [concat addPoint [$dec getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend path [concat addPoint [$dec getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend path [list addTechVia [$dec getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend path [list addVia [$dec getVia]]
    } else {
      error "[$net getName]: wire opcode $op is not reordered"
    }
  }
  lappend found $path
  if {[lsort -integer $order] ne [lsort -integer [lsearch -all $found *]]} {
    error "[$net getName]: order $order does not match the wire's [llength $found] paths"
  }
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  foreach index $order {
    foreach item [lindex $found $index] {
      $enc {*}$item
    }
  }
  $enc end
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
  write_stage route
}

write_stage final
write_def $build/final.def
write_verilog $build/final.v

# timing of the final database as sign-off reads it
set spefs [signoff_parasitics final]
dict for {corner spef} $spefs {
  read_spef -corner $corner $spef
}
write_slack_summary $summary
write_signoff_summary $summary final $spefs
puts $summary "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
write_clock_summary $summary
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $reports/final_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/final_hold_paths.rpt
puts [read [set channel [open $reports/route_summary.txt]]][close $channel]
