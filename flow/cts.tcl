# Clock trees of aoa_top, the SRAM clock branch, and timing repair at both corners
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
read_stage scan
setup_timing
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# SRAM clock pins
# They leave the tree before it is built and get a branch of their own, so
# they can lead the registers around them.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $sram_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![llength [$net getBTerms]]} {
      error "[$inst getName]/$name is not on a clock port"
    }
    dict lappend sram_pins $inst $iterm
    set sram_clock_net $net
    $iterm disconnect
  }
}
puts "SRAM clock pins: [llength [concat {*}[dict values $sram_pins]]] on [dict size $sram_pins] macros"

# clock trees
# The kit's fanout limit of 8 binds clock nets too, so clusters hold 8 sinks at most.
set start [clock seconds]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -tree_buf $cts_tree_buffer \
  -sink_clustering_buffer $cts_sink_buffer -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load
puts "clock_tree_synthesis: [expr {[clock seconds] - $start}] s"

# Loads of a clock net, and the net that a tree cell drives
proc tree_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc driven_net {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_(buf|slgcp)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return [$other getNet]
    }
  }
  return ""
}

# leaf buffers
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set leaf_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set loads [tree_loads [[$inst findITerm X] getNet]]
  set registers [lmap iterm $loads {
    expr {[driven_net $iterm] eq "" && ![[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
  }]
  if {[llength $loads] && [llength $registers] == [llength $loads]} {
    $inst swapMaster $leaf_master
    incr leaf_count
  }
}
puts "leaf buffers: $leaf_count swapped to $clock_leaf_buffer"

# The timer's pins of database pins, found by name without the database's escapes
proc sta_pins {iterms} {
  return [lmap iterm $iterms {
    sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }]
}

# The tree builder leaves the root buffer of some gated nets with 16 or 32
# loads, over the kit's limit of 8. Those loads are split by bisection into
# groups of 8 at most, each behind a buffer of its own.
proc split_groups {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set keyed [lmap iterm $iterms {concat [lrange [$iterm getAvgXY] 1 2] [list $iterm]}]
  set xs [lmap item $keyed {lindex $item 0}]
  set ys [lmap item $keyed {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap item [lsort -integer -index $axis $keyed] {lindex $item 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads] <= $cts_cluster_size} {
    continue
  }
  foreach group [split_groups $loads $cts_cluster_size] {
    set xs [lmap iterm $group {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $group {lindex [$iterm getAvgXY] 2}]
    set location [list [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    insert_buffer -buffer_cell $clock_split_buffer -load_pins [sta_pins $group] -location $location \
      -buffer_name clock_split_[incr split] -net_name clock_split_net_$split
  }
}
puts "clock nets split: $split buffers"

# SRAM clock branch
# One buffer at each macro's clock pins, fed by a buffer off the clock port.
proc add_buffer {master name input location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation {*}[lmap value $location {ord::microns_to_dbu $value}]
  $inst setPlacementStatus PLACED
  return $net
}

set branch_x 0.0
set branch_y 0.0
set sram_places {}
dict for {inst iterms} $sram_pins {
  set box [$inst getBBox]
  set x [mean [lmap iterm $iterms {um [lindex [$iterm getAvgXY] 1]}]]
  if {[$inst getOrient] eq "R0"} {
    set y [expr {[um [$box yMin]] - $macro_halo - 5.0}]
  } else {
    set y [expr {[um [$box yMax]] + $macro_halo + 5.0}]
  }
  lappend sram_places [list $inst $iterms $x $y]
  set branch_x [expr {$branch_x + $x / [dict size $sram_pins]}]
  set branch_y [expr {$branch_y + $y / [dict size $sram_pins]}]
}
set branch_net [add_buffer $sram_clock_buffer sram_clock_root $sram_clock_net [list $branch_x $branch_y]]
set index 0
set sram_buffers {}
foreach item $sram_places {
  lassign $item inst iterms x y
  set net [add_buffer $sram_clock_buffer sram_clock_$index $branch_net [list $x $y]]
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend sram_buffers [list $inst [$block findInst sram_clock_$index]]
  incr index
}

detailed_placement
set ::clock_tree_built 1
setup_timing
estimate_parasitics -placement
set delay_count 0

# A chain of delay buffers ahead of some pins of the tree, placed at the first of them
proc delay_pins {iterms count} {
  global clock_delay_cell delay_count
  set pins [sta_pins $iterms]
  set location [lmap value [[[lindex $iterms 0] getInst] getLocation] {um $value}]
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $clock_delay_cell -load_pins $pins -location $location \
      -buffer_name clock_delay_[incr delay_count] -net_name clock_delay_net_$delay_count
  }
}

# register latencies below a load pin of the tree, kept per net for the round
proc latencies_below {iterm} {
  global register_latency net_latencies
  if {[dict exists $register_latency $iterm]} {
    return [list [dict get $register_latency $iterm]]
  }
  set net [driven_net $iterm]
  if {$net eq ""} {
    return {}
  }
  if {![dict exists $net_latencies $net]} {
    set values {}
    foreach load [tree_loads $net] {
      lappend values {*}[latencies_below $load]
    }
    dict set net_latencies $net $values
  }
  return [dict get $net_latencies $net]
}

# Each load that leads the target by whole steps gets them in a chain of
# its own. The count follows from the latest register below the load and is
# rounded down, so no register passes the target, and the subtree is then
# balanced in turn with the shift that the chain adds. A chain is never
# shared by several loads, because its last cell would then drive them all
# and come out up to two steps slow.
proc balance_net {net shift target} {
  global step chains
  foreach load [tree_loads $net] {
    set values [latencies_below $load]
    if {![llength $values]} {
      continue
    }
    set count [expr {max(0, int(($target - $shift - [tcl::mathfunc::max {*}$values]) / $step))}]
    set below [driven_net $load]
    if {$below ne ""} {
      balance_net $below [expr {$shift + $count * $step}] $target
    }
    if {$count} {
      delay_pins [list $load] $count
      if {$shift == 0.0} {
        lappend chains [list $load $count [tcl::mathfunc::max {*}$values]]
      }
    }
  }
}

# tree balance
# The tree builder leaves the registers of one clock gate up to a quarter of
# a nanosecond apart, because some hang one buffer above their neighbours,
# and the gates' branches up to 0.8 ns apart at the slow corner. Every
# clock is brought to its latest register of the first round from the top
# down: a delay chain goes in at the highest pin of the tree whose registers
# all lead that target by a whole step. The target stays fixed, so that a
# chain that comes out slow does not raise it for the next round, and the
# step is measured on the latest register behind each chain of a round.
set step $clock_delay_step
set chains {}
set targets {}
foreach round {1 2 3 4} {
  set register_latency {}
  dict for {clock items} [register_latencies slow] {
    set values {}
    foreach item $items {
      lassign $item pin latency
      dict set register_latency [sta::sta_to_db_pin $pin] $latency
      lappend values $latency
    }
    if {$round == 1} {
      dict set targets $clock [tcl::mathfunc::max {*}$values]
    }
    puts [format "balance round %d, %s: %d registers, %.3f to %.3f ns" $round $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set net_latencies {}
  if {[llength $chains]} {
    set steps [lmap chain $chains {
      lassign $chain load count before
      expr {max(0.02, ([tcl::mathfunc::max {*}[latencies_below $load]] - $before) / $count)}
    }]
    set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
  }
  if {$round == 4} {
    break
  }
  set chains {}
  set before $delay_count
  dict for {clock target} $targets {
    balance_net [[$block findBTerm $clock] getNet] 0.0 $target
  }
  puts [format "balance round %d: %d delay buffers at %.3f ns" $round [expr {$delay_count - $before}] $step]
  if {$delay_count == $before} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts [format "balance: %.3f ns a delay buffer" $step]

# SRAM clock lead
# Delay buffers ahead of the register trees make the SRAM pins lead by
# sram_clock_lead at the slow corner, and delay buffers ahead of a macro's
# own buffer take back what it leads by too much.
set register_roots [lmap iterm [$sram_clock_net getITerms] {
  expr {[[$iterm getInst] getName] eq "sram_clock_root" ? [continue] : $iterm}
}]
foreach round {1 2 3 4 5} {
  set leads [sram_leads slow]
  set macro_leads {}
  foreach item $sram_buffers {
    lassign $item inst buffer
    set values [lmap lead $leads {expr {[string match "[$inst getName]/*" [lindex $lead 0]] ? [lindex $lead 1] : [continue]}}]
    dict set macro_leads $inst [mean $values]
    puts [format "lead round %d, %s: %.3f ns" $round [$inst getName] [mean $values]]
  }
  if {$round == 5} {
    break
  }
  set shortfall [expr {$sram_clock_lead - [tcl::mathfunc::min {*}[dict values $macro_leads]]}]
  set root_count [expr {max(0, int($shortfall / $step + 0.3))}]
  if {$root_count} {
    foreach iterm $register_roots {
      delay_pins [list $iterm] $root_count
    }
  }
  set inserted $root_count
  foreach item $sram_buffers {
    lassign $item inst buffer
    set excess [expr {[dict get $macro_leads $inst] + $root_count * $step - $sram_clock_lead}]
    set count [expr {int($excess / $step + 0.3)}]
    if {$count > 0} {
      delay_pins [list [$buffer findITerm A]] $count
      incr inserted $count
    }
  }
  if {!$inserted} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "clock delay buffers: $delay_count"
dict for {inst lead} $macro_leads {
  if {abs($lead - $sram_clock_lead) > $sram_clock_lead_tolerance} {
    error [format "%s leads its registers by %.3f ns, not %.2f +- %.2f ns" [$inst getName] $lead $sram_clock_lead $sram_clock_lead_tolerance]
  }
}

# The port budgets follow the tree, so the constraints are read again.
setup_timing
estimate_parasitics -placement
set summary [open $reports/cts_summary.txt w]
puts $summary "after the tree, before repair"
write_clock_summary $summary
write_slack_summary $summary

# repair at both corners
set start [clock seconds]
repair_design -match_cell_footprint
repair_timing -setup -setup_margin $setup_margin -max_iterations $setup_repair_iterations -match_cell_footprint -verbose
set removed [remove_rebuffer_chains $rebuffer_chain_length]
puts "rebuffer chains removed: [llength $removed] cells"
if {[llength $removed]} {
  # a second round that sizes and swaps but adds no buffer
  repair_timing -setup -setup_margin $setup_margin -max_iterations $setup_repair_iterations -match_cell_footprint \
    -skip_buffering -verbose
}
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose
puts "repair_timing: [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose -report_file_name $reports/cts_check_placement.rpt
global_connect
estimate_parasitics -placement

puts $summary "after repair"
write_clock_summary $summary
write_slack_summary $summary
close $summary

report_clock_skew -scenes slow > $reports/cts_skew.rpt
report_clock_skew -scenes fast >> $reports/cts_skew.rpt
report_clock_latency -scenes slow > $reports/cts_latency.rpt
report_clock_latency -scenes fast >> $reports/cts_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/cts_hold_paths.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 >> $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

write_stage cts
puts [read [set channel [open $reports/cts_summary.txt]]][close $channel]
