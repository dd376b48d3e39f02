# Procedures and margins of the kit-Liberty ECO's stages, sourced after the
# flow's common.tcl, reports.tcl and signoff_timing.tcl

# Slew and load are repaired to a small margin only: release 1.3 met them
# with the flow's margins under revision 0.1.3, and the kit's upper
# capacitance ends take up to 12% of that back. A margin as large as the
# flow's would resize hundreds of nets that sign-off passes.
set kit_slew_margin 5
set kit_cap_margin 5
# the work list's margins, as the flow's: setup at the ECO margin, hold at
# the routed margin
set work_setup_margin $eco_setup_margin
set work_hold_margin $route_hold_margin
set shift_hold_delay_cell sg13g2_dlygate4sd3_1

# Endpoints under the margins in sign-off's view of a stage, every mode at
# both corners, worst first: mode, corner, check, slack, pin, startpoint.
# Returns the count.
proc write_work_list {stage file} {
  global build signoff_modes corners work_setup_margin work_hold_margin
  set rows {}
  foreach mode $signoff_modes {
    foreach corner $corners {
      set channel [open $build/signoff_timing/${stage}_${mode}_$corner.tsv]
      while {[gets $channel line] >= 0} {
        lassign [split $line \t] kind side role port slack pin startpoint
        set margin [expr {$side eq "max" ? $work_setup_margin : $work_hold_margin}]
        if {$slack < $margin} {
          lappend rows [list $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack $pin $startpoint]
        }
      }
      close $channel
    }
  }
  set channel [open $file w]
  puts $channel [join {mode corner check slack_ns endpoint startpoint} \t]
  foreach row [lsort -real -index 3 $rows] {
    puts $channel [join $row \t]
  }
  close $channel
  return [llength $rows]
}

# worst estimate-to-estimate setup slack of the fit loop at the slow corner
proc fit_loop_summary {channel label} {
  global fit_estimate
  set flops [get_cells $fit_estimate]
  set from [get_pins -of_objects $flops -filter "direction == input && name == CLK"]
  set to [get_pins -of_objects $flops -filter "direction == input && name == D"]
  set path [lindex [find_timing_paths -path_delay max -scene slow -from $from -to $to -sort_by_slack] 0]
  if {$path eq ""} {
    error "no timed path from the estimate to the estimate"
  }
  puts $channel [format "fit loop, %s: worst estimate-to-estimate setup slack %.3f ns at slow" $label [get_property $path slack]]
}

# cells as they are, fill aside: name -> {master location orient}, and the nets on each
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    set nets [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" ? [continue] : [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]}
    }]
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# Only new and resized cells move in legalization. The repair itself shifts
# neighbours to seat its buffers (run k01-a: 179 start cells moved by up to
# 6 um), so every cell that kept its master goes back to its place and is
# locked around legalization, and its wires stay.
proc legalize_changed {before} {
  set locked {}
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      lassign [dict get $before $name] master location orient
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr restored
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $restored
}

# Every change against a state: added, removed, resized, moved and rewired
# cells into a table (kind, cell, old master, new master, distance moved in
# um), and the nets whose pins changed, one a line, into a list. Returns the
# counts by kind.
proc write_changes {before table nets_file} {
  set block [ord::get_db_block]
  set counts {added 0 removed 0 resized 0 moved 0 rewired 0}
  set touched {}
  set rows {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} {
      continue
    }
    set name [$inst getName]
    set nets [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" ? [continue] : [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]}
    }]
    set kinds {}
    set distance 0.0
    set old_master ""
    if {![dict exists $before $name]} {
      lappend kinds added
    } else {
      lassign [dict get $before $name] old_master location orient old_nets
      if {$old_master ne $master} {
        lappend kinds resized
      }
      lassign $location x0 y0
      lassign [$inst getLocation] x1 y1
      if {$x0 != $x1 || $y0 != $y1 || $orient ne [$inst getOrient]} {
        lappend kinds moved
        set distance [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
      }
      if {$old_nets ne $nets} {
        lappend kinds rewired
        foreach pair $old_nets {
          dict set touched [lindex $pair 1] 1
        }
      }
    }
    if {![llength $kinds]} {
      continue
    }
    foreach kind $kinds {
      dict incr counts $kind
    }
    lappend rows [list [join $kinds ,] $name $old_master $master [format %.2f $distance]]
    foreach pair $nets {
      dict set touched [lindex $pair 1] 1
    }
  }
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      dict incr counts removed
      lassign [dict get $before $name] old_master
      lappend rows [list removed $name $old_master "" 0.00]
      foreach pair [lindex [dict get $before $name] 3] {
        dict set touched [lindex $pair 1] 1
      }
    }
  }
  set channel [open $table w]
  puts $channel [join {change cell old_master new_master moved_um} \t]
  foreach row [lsort -index 1 $rows] {
    puts $channel [join $row \t]
  }
  close $channel
  set channel [open $nets_file w]
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $channel $name
  }
  close $channel
  return $counts
}

# Shift-mode hold, as the release flow's ECO stage repairs it: the checks that
# exist only in shift mode (removal at the reset synchronizers, which
# test_mode bypasses) are read from sign-off's view of the stage, and each
# net whose such endpoints lie under the hold margin gets one delay cell in
# front of those pins.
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

proc shift_hold_delays {stage summary} {
  global build route_hold_margin shift_hold_delay_cell corners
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
      -buffer_name kit_shift_hold_$stage$count -net_name kit_shift_hold_${stage}${count}_net
    puts $summary "shift-mode hold: delay cell on $net before [llength $loads] pins"
  }
}

proc route_violations {file} {
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Nets whose wires extraction cannot join into one tree, and for each an
# order of its paths that it joins (flow/split_nets.py, in a session of its
# own on the written stage): a list of the net's name and the order, or
# "none".
proc split_nets {stage} {
  global build reports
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

# cells whose master differs from a state: name -> old master
proc resized_since {state} {
  set found {}
  dict for {name item} $state {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $item 0]} {
      dict set found $name [lindex $item 0]
    }
  }
  return $found
}

# Each resized cell (name -> old master) whose output breaks a slew or
# capacitance limit gets its old master back, until none does. Returns the
# count; the last report of violators goes to the file given.
proc restore_overloaded {resized file} {
  set restored 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    report_check_types -max_capacitance -max_slew -violators > $file
    set channel [open $file]
    set cells {}
    while {[gets $channel line] >= 0} {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
          if {[dict exists $resized $form]} {
            dict set cells $form [dict get $resized $form]
          }
        }
      }
    }
    close $channel
    if {![dict size $cells]} {
      break
    }
    dict for {name master} $cells {
      [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  return $restored
}

# The routing stage's last check: any negative setup or hold slack in
# sign-off's view, or any slew or load violation, stops the stage.
proc stop_on_miss {setup hold slew capacitance where} {
  if {$setup < 0.0 || $hold < 0.0 || $slew || $capacitance} {
    error "kit_liberty: sign-off's view still misses (setup $setup ns, hold $hold ns,\
      $slew slew and $capacitance capacitance violations), see $where"
  }
}

# Design repair in a session that has edited a routed database: it builds
# each net's tree from the global router's routes, and on one net of the
# start (net7860) those routes reached 1 of 7 pins after two rounds of
# edits (run k01-a/r, RSZ-0074), which stopped the stage. Where that
# happens the design repair is left out of the round and the summary says
# so; a slew or load violation left stops the routing stage at its last
# check. Returns 1 if the repair ran.
proc repair_design_guarded {summary} {
  global kit_slew_margin kit_cap_margin
  if {[catch {repair_design -slew_margin $kit_slew_margin -cap_margin $kit_cap_margin} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts $summary "design repair stopped on a net's global route ($message) and is left out of this round"
    return 0
  }
  return 1
}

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

# the routing stages' session: a written stage with the kit's Liberty, the
# router's layers, and the extracted parasitics ahead of and after the
# constraints (the SDC's port budgets ask for clock arrivals on extracted
# wires); returns the SPEF of each corner
proc open_routed_stage {stage} {
  global min_signal_layer max_signal_layer layer_adjustments
  read_stage $stage
  set ::clock_tree_built 1
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set spefs [read_parasitics $stage]
  setup_timing
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
  return $spefs
}

# sign-off's view and the repair session's in the summary; returns 1 where
# an endpoint lies under the margins less a tolerance (the repair's own
# view and sign-off's differ by a few picoseconds, and run k01-a/r spent
# two rounds on hold endpoints at 0.0799 ns), or a slew or load limit is
# broken. The work list itself keeps the full margins. Sign-off judges
# fanout, which the ECO's buffers keep within the flow's limit.
set round_tolerance 0.005
proc under_margins {stage spefs} {
  global summary work_setup_margin work_hold_margin reports round_tolerance
  write_slack_summary $summary
  lassign [write_signoff_summary $summary $stage $spefs] setup hold
  puts $summary "slew violations [sta::max_slew_violation_count], capacitance violations\
    [sta::max_capacitance_violation_count]"
  fit_loop_summary $summary $stage
  set work [write_work_list $stage $reports/work_list_$stage.tsv]
  puts $summary "endpoints under the margins: $work"
  set worse [expr {$setup < $work_setup_margin - $round_tolerance || $hold < $work_hold_margin - $round_tolerance}]
  return [expr {$worse || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}]
}

# Each cell whose output breaks a slew or capacitance limit is sized up: a
# cell that the placement stage sized down gets its start master back, any
# other the next drive of its kind. The swaps come after the round's
# repairs, since a setup repair after such a swap crashed (run k01-e).
# Returns the count.
proc size_up_overloaded {file} {
  global build reports
  set start_masters {}
  set channel [open $reports/place_changes.tsv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind name old_master new_master
    if {[string match *resized* $kind]} {
      dict set start_masters $name $old_master
    }
  }
  close $channel
  set db [ord::get_db]
  report_check_types -max_capacitance -max_slew -violators > $file
  set channel [open $file]
  set cells {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
        if {[[ord::get_db_block] findInst $form] ne "NULL"} {
          dict set cells $form 1
        }
      }
    }
  }
  close $channel
  set count 0
  foreach name [dict keys $cells] {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    set bigger ""
    if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne $master} {
      set bigger [dict get $start_masters $name]
    } elseif {[regexp {^(.*_)(\d+)$} $master -> base drive]} {
      foreach size {2 4 8 16} {
        if {$size > $drive && [$db findMaster $base$size] ne "NULL"} {
          set bigger $base$size
          break
        }
      }
    }
    if {$bigger eq ""} {
      continue
    }
    $inst swapMaster [$db findMaster $bigger]
    incr count
  }
  return $count
}
