# Timing ECO on the routed aoa_top: reads the stage route and writes the final database,
# DEF and netlist, repaired where extracted timing, slew or load misses
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/signoff_timing.tcl
source $::env(FLOW_DIR)/eco_clock.tcl
read_stage route
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extraction changes the router's wires in the database, which the router
# then reads back as hundreds of thousands of violations. So the parasitics
# come from a session of its own on the written stage, scaled for each
# corner as sign-off scales them.
proc read_parasitics {stage} {
  set spefs [signoff_parasitics $stage]
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
  return $spefs
}

# The SDC sets the port budgets against the register nearest the mean clock
# arrival, which is picked as sign-off picks it only on extracted wires, so
# the parasitics go in ahead of the constraints. Each round reads them again.
read_parasitics route
setup_timing

# Summaries of the repair's own view and of sign-off's, which alone decides
# a miss: negative setup or hold slack, or a slew or load over its limit.
# The repair then works to the margins.
proc summarize {stage spefs} {
  global summary
  write_clock_summary $summary
  write_slack_summary $summary
  lassign [write_signoff_summary $summary $stage $spefs] setup hold
  puts $summary "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
  return [expr {$setup < 0.0 || $hold < 0.0 ||
    [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}]
}

proc write_final {} {
  global build
  write_stage final
  write_def $build/final.def
  write_verilog $build/final.v
}

# The repair session holds the functional constraints, so the checks that
# exist only in shift mode (removal at the reset synchronizers, which
# test_mode bypasses) are read from sign-off's view of the stage: endpoints
# with a hold or removal check in shift mode and none in the functional
# mode. Each net whose such endpoints lie under the hold margin gets one
# delay cell in front of those pins.
set shift_hold_delay_cell sg13g2_dlygate4sd3_1

proc hold_endpoints {file} {
  set slacks {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind side role port slack pin
    if {$side eq "min" && !$port} {
      dict set slacks $pin $slack
    }
  }
  close $channel
  return $slacks
}

proc shift_hold_delays {stage} {
  global build route_hold_margin shift_hold_delay_cell corners summary
  set pins {}
  foreach corner $corners {
    set functional [hold_endpoints $build/signoff_timing/${stage}_func_$corner.tsv]
    dict for {pin slack} [hold_endpoints $build/signoff_timing/${stage}_shift_$corner.tsv] {
      if {$slack < $route_hold_margin && ![dict exists $functional $pin]} {
        dict set pins $pin 1
      }
    }
  }
  set by_net {}
  foreach name [dict keys $pins] {
    set pin [get_pins $name]
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set count 0
  dict for {net loads} $by_net {
    incr count
    insert_buffer -buffer_cell $shift_hold_delay_cell -load_pins $loads \
      -buffer_name shift_hold_$stage$count -net_name shift_hold_${stage}${count}_net
    puts $summary "shift-mode hold: delay cell on $net before [llength $loads] pins"
  }
}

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

set summary [open $reports/eco_summary.txt w]
fconfigure $summary -buffering line

# Up to eco_rounds rounds, each on parasitics extracted from the database
# that the last one left: repair, legalization of the changed cells and
# routing of the nets on them.
set eco_rounds 3
set stage route
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set spefs [read_parasitics $stage]
  puts $summary "before round $round"
  if {![summarize $stage $spefs] && [clocks_on_target]} {
    puts $summary "no violation"
    break
  }

  # cells as they are, fill aside, to find what the repair changes
  set before {}
  set before_nets {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    dict set before_nets [$inst getName] [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}
    }]
  }

  set start [clock seconds]
  remove_fillers
  global_route -start_incremental

  # The clock tree is rebalanced ahead of the repair, which then sees the new
  # latencies. The last round leaves the tree alone, so that every clock edit
  # is extracted and repaired by a later round (run r11-a: edits of the last
  # round left -0.032 ns of setup that no round saw).
  if {$round < $eco_rounds} {
    rebalance_clocks $summary
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
  repair_timing -setup -setup_margin $eco_setup_margin -max_iterations $setup_repair_iterations -match_cell_footprint
  repair_timing -hold -hold_margin $route_hold_margin -match_cell_footprint
  shift_hold_delays $stage

  # Only new and resized cells move in legalization: the others are locked
  # around it, so their wires stay.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # changed cells and the nets on them
  set changed 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  # A removed cell's nets may now join others, so they go too.
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      incr changed
      foreach net_name [dict get $before_nets $name] {
        dict set touched $net_name 1
      }
    }
  }
  puts $summary "cells added, removed, resized or moved: $changed, nets on them: [dict size $touched]"
  if {!$changed} {
    puts $summary "repair changed nothing"
    break
  }

  # The incremental router judges the congestion of the whole block, and
  # after two rounds of clock edits it stopped on a change of 22 cells (run
  # r11-b, GRT-0116). The detailed router and its violation count below
  # decide instead, and the report keeps what the global router saw.
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion_$round.rpt

  # The wires of every net on a changed cell go, and the router takes those
  # nets up again from their guides; every other wire stays. An earlier form
  # of this stage removed every signal wire but the clock tree's: the new
  # routing cost the fit loop 0.3 to 0.55 ns of setup (runs r08-b and r08-c).
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  lassign $antenna_diode diode_master
  set route_args [list -output_drc $reports/eco_drc_$round.rpt -droute_end_iter $route_iterations -verbose 1]
  filler_placement $fill_cells
  detailed_route {*}$route_args
  if {[check_antennas]} {
    remove_fillers
    repair_antennas $diode_master -iterations 1
    filler_placement $fill_cells
    detailed_route {*}$route_args
  }
  global_connect
  check_placement -verbose -report_file_name $reports/eco_check_placement_$round.rpt
  set violations [regexp -all -line {^\s*violation type:} [read [set channel [open $reports/eco_drc_$round.rpt]]][close $channel]]
  set antennas [check_antennas -report_file $reports/eco_antennas_$round.rpt]
  puts $summary "round $round: [expr {[clock seconds] - $start}] s, router violations $violations, antenna violations $antennas"
  if {$violations} {
    close $summary
    write_db $build/eco_failed.odb
    error "$violations routing violations after the ECO, see $reports/eco_drc_$round.rpt"
  }

  write_stage eco
  set stage eco
}

# Wires that extraction splits keep their shapes and are written again with
# their paths in an order that it joins; routing such a net again gave the
# same wires (run r11-b, net10202). A net still split after two passes, or
# one with no order that serves, stops the stage.
for {set pass 1} {1} {incr pass} {
  set split_orders [split_nets $stage]
  if {![llength $split_orders]} {
    break
  }
  puts $summary "nets with wires that extraction splits, $stage: [lmap line $split_orders {lindex $line 0}]"
  if {$pass > 2 || [lsearch -exact -index 1 $split_orders none] >= 0} {
    close $summary
    error "wires that extraction splits after the ECO: $split_orders"
  }
  foreach line $split_orders {
    set order [lassign $line name]
    reorder_wire [$block findNet $name] $order
    puts $summary "paths of $name written again in the order $order"
  }
  write_stage eco
  set stage eco
}

write_final
set spefs [read_parasitics final]
puts $summary "final"
summarize final $spefs
close $summary
puts [read [set channel [open $reports/eco_summary.txt]]][close $channel]
