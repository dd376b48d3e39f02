# Stave-enable ECO on release 1.2's final database: adds the enable register,
# the table's enable bits, the accept register and their logic, and places
# the new cells in free sites with every start cell locked
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl
set eco_dir $::env(ECO_DIR)
read_db $::env(START_ODB)
read_views
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
file mkdir $reports
set summary [open $reports/place_summary.txt w]
fconfigure $summary -buffering line

# start nets by their pins, to find the ones that the change touches
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# start cells as they are, fill aside
set start {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# The database keeps brackets in names escaped (u_scaler.out_weight\[0\]_reg).
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [plain_name $name]]
}

proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc must_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc must_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc pin_net {inst_name pin} {
  set net [[[must_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return $net
}

set added {}
proc add_cell {master name} {
  global added
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [db_name $name]]
  if {$cell eq "NULL"} {
    error "cannot create $name ($master)"
  }
  lappend added $cell
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

proc attach {cell pin net} {
  [$cell findITerm $pin] connect $net
}

# The signal of an input port as the logic reads it: past the port buffer
# and any hold delay cells in series with it. A port that nothing reads gets
# a port buffer of its own.
proc port_signal {port} {
  global port_buffer
  set net [[[ord::get_db_block] findBTerm [plain_name $port]] getNet]
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
  if {![llength $loads]} {
    set buffer [add_cell $port_buffer stave_enable_input_[string map {[ _ ] {}} $port]]
    set output [add_net stave_enable_input_[string map {[ _ ] {}} $port]_net]
    attach $buffer A $net
    attach $buffer X $output
    return $output
  }
  while {[llength $loads] == 1} {
    set cell [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
      break
    }
    set net [[$cell findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  return $net
}

# Sign-off allows a fanout of 8, antenna diodes included. A signal that the
# new logic reads is taken from a net of its buffer tree that has room.
set max_fanout 8
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc tap {net {need 1}} {
  set start [$net getName]
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[load_count $net] + $need <= $::max_fanout} {
      return $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      lappend queue [[$inst findITerm [expr {[$iterm isInputSignal] ? "X" : "A"}]] getNet]
    }
  }
  error "no net of the buffer tree of $start has room for $need more loads"
}

# New registers without reset share new tie cells, eight to a cell.
set tie_count 0
proc tie_net {} {
  global tie_high tie_count tie_current
  if {$tie_count % $::max_fanout == 0} {
    lassign $tie_high master pin
    set cell [add_cell $master stave_enable_tiehi[expr {$tie_count / $::max_fanout}]]
    set tie_current [add_net stave_enable_tiehi[expr {$tie_count / $::max_fanout}]_net]
    attach $cell $pin $tie_current
  }
  incr tie_count
  return $tie_current
}

# new registers
# Names follow synthesis of the patched RTL, so that the comparison with it
# pairs them.
set flop $scan_flop_master
proc add_flop {name reset_net} {
  global flop
  set cell [add_cell $flop $name]
  attach $cell RESET_B $reset_net
  return $cell
}

set accept_reg [add_flop u_scaler.out_accept_reg [tie_net]]
set accept [add_net u_scaler.out_accept]
set accept_n [add_net u_scaler.out_accept_n]
attach $accept_reg Q $accept
attach $accept_reg Q_N $accept_n

set copy_enable {}
for {set copy 0} {$copy < 2} {incr copy} {
  for {set bit 0} {$bit < 20} {incr bit} {
    set cell [add_flop u_band_table.g_copy\[$copy\].enable\[$bit\]_reg [tie_net]]
    set net [add_net table_enable\[[expr {$copy * 20 + $bit}]\]]
    attach $cell Q $net
    lappend copy_enable $cell
  }
}

set cfg_reset [tap [pin_net u_cfg_regs.commit_req_reg RESET_B]]
set loaded_reg [add_flop u_cfg_regs.enable_loaded_reg $cfg_reset]
attach $loaded_reg D [tie_net]
attach $loaded_reg Q [add_net u_cfg_regs.enable_loaded]
set staging {}
for {set bit 0} {$bit < 20} {incr bit} {
  set cell [add_flop u_cfg_regs.stave_enable\[$bit\]_reg [tie_net]]
  attach $cell Q [add_net staging_enable\[$bit\]]
  lappend staging $cell
  attach [lindex $copy_enable $bit] D [[$cell findITerm Q] getNet]
  attach [lindex $copy_enable [expr {20 + $bit}]] D [[$cell findITerm Q] getNet]
}

# The staging register's clock gate stands beside the step gates, but takes
# its clock one level above theirs, at the input of the buffer that drives
# them: its register finds free sites only over some 300 um, and on the
# step gates' own net its leaves came 0.1 to 0.17 ns later than the latest
# step register (runs e01-a to e01-c). Delay cells below bring it back.
set step_clock [[[pin_net u_cfg_regs.g_step\[0\].u_cg_step.u_cell CLK] getFirstOutput] getInst]
set gate [add_cell sg13g2_slgcp_1 u_cfg_regs.u_cg_enable.u_cell]
attach $gate CLK [[$step_clock findITerm A] getNet]
attach $gate SCE [tap [pin_net u_cfg_regs.g_step\[0\].u_cg_step.u_cell SCE]]
attach $gate GATE [add_net u_cfg_regs.enable_gate]
attach $gate GCLK [add_net u_cfg_regs.gclk_enable]

# old accept: its net now comes from the register, and a reader of a
# partial term of the old compare takes the register's output or its inverse
set cone {}
set channel [open $build/accept.tsv]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    accept {
      set old_accept [must_net [lindex $fields 1]]
      foreach iterm [$old_accept getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
      puts $summary "accept net [$old_accept getName] now driven by u_scaler.out_accept_reg/Q"
      set accept_loads [$old_accept getITerms]
      foreach iterm $accept_loads {
        $iterm disconnect
        $iterm connect $accept
      }
    }
    pin {
      lassign $fields - name pin output
      set iterm [[must_inst $name] findITerm $pin]
      $iterm disconnect
      $iterm connect [expr {$output eq "Q" ? $accept : $accept_n}]
      puts $summary "$name/$pin now reads u_scaler.out_accept_reg/$output"
    }
    cone {
      lappend cone [lindex $fields 1]
    }
  }
}
close $channel
odb::dbNet_destroy $old_accept

# added logic, mapped by eco/stave_enable/logic.tcl
set ports {}
foreach name {candidate_sel} {
  dict set ports $name [must_net u_scaler.$name]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set ports candidate_step\[$bit\] [must_net u_scaler.candidate_step\[$bit\]]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set ports candidate_weight\[$bit\] [must_net u_scaler.candidate_weight\[$bit\]]
}
for {set bit 0} {$bit < 5} {incr bit} {
  dict set ports candidate_baseline\[$bit\] [must_net u_scaler.candidate_baseline\[$bit\]]
}
for {set bit 0} {$bit < 64} {incr bit} {
  dict set ports table_threshold\[$bit\] [must_net table_threshold\[$bit\]]
}
for {set bit 0} {$bit < 40} {incr bit} {
  dict set ports table_enable\[$bit\] [must_net table_enable\[$bit\]]
}
dict set ports candidate_accept [add_net u_scaler.candidate_accept]
attach $accept_reg D [dict get $ports candidate_accept]

dict set ports cfg_req [port_signal cfg_req]
dict set ports cfg_write [port_signal cfg_write]
dict set ports cfg_ack [pin_net u_cfg_regs.cfg_ack_reg Q]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set ports cfg_addr\[$bit\] [port_signal cfg_addr\[$bit\]]
}
for {set bit 0} {$bit < 20} {incr bit} {
  dict set ports cfg_wdata\[$bit\] [port_signal cfg_wdata\[$bit\]]
}
dict set ports commit_req [pin_net u_cfg_regs.commit_req_reg Q]
dict set ports commit_ack_seen [must_net u_cfg_regs.commit_ack_seen]
dict set ports rst_n $cfg_reset
dict set ports enable_loaded [must_net u_cfg_regs.enable_loaded]
dict set ports enable_gate [must_net u_cfg_regs.enable_gate]
for {set bit 0} {$bit < 20} {incr bit} {
  set cell [lindex $staging $bit]
  dict set ports stave_enable\[$bit\] [[$cell findITerm Q] getNet]
  dict set ports enable_next\[$bit\] [add_net u_cfg_regs.enable_next\[$bit\]]
  attach $cell D [dict get $ports enable_next\[$bit\]]
  set data [[must_inst u_cfg_regs.cfg_rdata\[$bit\]_reg] findITerm D]
  dict set ports rdata_before\[$bit\] [$data getNet]
  $data disconnect
  dict set ports rdata_next\[$bit\] [add_net u_cfg_regs.rdata_next\[$bit\]]
  $data connect [dict get $ports rdata_next\[$bit\]]
}

set channel [open $build/logic.v]
set text [read $channel]
close $channel
set logic_cells 0
set readers {}
foreach {- master name body} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set cell [add_cell $master stave_enable_logic[string trim $name _]]
  incr logic_cells
  foreach {- pin signal} [regexp -all -inline {\.(\w+)\(\s*\\?([^\s()]+)\s*\)} $body] {
    if {[dict exists $ports $signal]} {
      if {[[$cell findITerm $pin] isInputSignal]} {
        dict lappend readers $signal [list $cell $pin]
        continue
      }
      set net [dict get $ports $signal]
    } elseif {[regexp {^_\d+_$} $signal]} {
      set net [$block findNet [db_name stave_enable_logic[string trim $signal _]_net]]
      if {$net eq "NULL"} {
        set net [add_net stave_enable_logic[string trim $signal _]_net]
      }
    } else {
      error "logic.v: $name/$pin reads $signal, which the ECO does not map"
    }
    attach $cell $pin $net
  }
}
puts $summary "added logic: $logic_cells cells"

# The logic's inputs join a net of their buffer tree that has room, else a
# buffer of their own on a net that has room for it. Sign-off wants a buffer
# between a port and logic, so a port's own net always takes a buffer (run
# e01-f joined six ports' nets, whose buffered nets were full).
set fanout_buffers 0
dict for {signal pins} $readers {
  set net [dict get $ports $signal]
  if {![catch {tap $net [llength $pins]} found] && ![llength [$found getBTerms]]} {
    set net $found
  } else {
    set net [tap $net]
  }
  if {[load_count $net] + [llength $pins] > $max_fanout || [llength [$net getBTerms]]} {
    set buffer [add_cell sg13g2_buf_2 stave_enable_fanout$fanout_buffers]
    attach $buffer A $net
    set net [add_net stave_enable_fanout${fanout_buffers}_net]
    attach $buffer X $net
    incr fanout_buffers
  }
  foreach item $pins {
    attach {*}$item $net
  }
}

# Nets that the new cells drive keep to the fanout limit: the loads above
# it move to a buffer on the net, in the order of their names.
foreach cell $added {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [load_count $net] <= $max_fanout} {
      continue
    }
    set loads [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
    set excess [expr {[llength $loads] - $max_fanout + 1}]
    if {$excess > $max_fanout} {
      error "[$net getName] has [llength $loads] loads, more than one buffer takes"
    }
    set buffer [add_cell sg13g2_buf_2 stave_enable_fanout$fanout_buffers]
    set output [add_net stave_enable_fanout${fanout_buffers}_net]
    incr fanout_buffers
    foreach other [lrange [lsort -command {apply {{a b} {
        expr {[string compare [[$a getInst] getName] [[$b getInst] getName]]}
      }}} $loads] end-[expr {$excess - 1}] end] {
      $other disconnect
      $other connect $output
    }
    attach $buffer A $net
    attach $buffer X $output
  }
}
puts $summary "fanout buffers: $fanout_buffers"

# cells of the old compare that nothing reads any more, and then any cell
# that those leave without loads; antenna diodes on a net that goes go too
proc is_diode {iterm} {
  return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}

proc readers {net} {
  set found [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode $iterm]} {
      incr found
    }
  }
  return $found
}

proc drop_net {net} {
  global removed
  if {[$net getSigType] in {POWER GROUND} || [readers $net] || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set diode [$iterm getInst]
    lappend removed "[$diode getName] [[$diode getMaster] getName]"
    odb::dbInst_destroy $diode
  }
  odb::dbNet_destroy $net
}

set removed {}
set candidates $cone
while {[llength $candidates]} {
  set next {}
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] ||
        [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set outputs {}
    set inputs {}
    set output_pins 0
    set read 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        incr output_pins
      }
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
        incr read [readers $net]
      } else {
        lappend inputs $net
      }
    }
    if {$read || !$output_pins} {
      continue
    }
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend next [[$iterm getInst] getName]
        }
      }
    }
    lappend removed "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach net [concat $outputs $inputs] {
      drop_net $net
    }
  }
  set candidates $next
}
puts $summary "removed [llength $removed] cells without loads"
set channel [open $reports/removed_cells.txt w]
puts $channel "# cells of release 1.2 that the stave-enable ECO removed: instance, cell"
puts $channel [join $removed \n]
close $channel

# first places: each new cell at the mean of the cells on its nets, clock,
# supply and wide nets aside, repeated until the new cells settle
set new_names [lmap cell $added {$cell getName}]
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set position {}
set core [$block getCoreArea]
foreach cell $added {
  dict set position [$cell getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
set fixed {}
proc settle {rounds} {
  global added position fixed
  for {set round 0} {$round < $rounds} {incr round} {
    foreach cell $added {
      if {[dict exists $fixed [$cell getName]]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $cell} {
            continue
          }
          if {[dict exists $position [$inst getName]]} {
            lassign [dict get $position [$inst getName]] x y
          } else {
            lassign [center $inst] x y
          }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count} {
        dict set position [$cell getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
}
settle 30

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Each new flop of a gated clock joins the nearest leaf of its gate's tree
# that drives fewer than clock_leaf_fanout sinks, so that it sees the
# arrival of its neighbours.
set clock_leaf_fanout 8
proc leaves_of {pattern} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [plain_name [$inst getName]]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set leaves [$net getName] [center [$driver getInst]]
    }
  }
  return $leaves
}

proc join_leaf {cell leaves} {
  global clock_leaf_fanout position summary
  set best ""
  foreach {name place} $leaves {
    set net [must_net $name]
    if {[llength [$net getITerms]] > $clock_leaf_fanout} {
      continue
    }
    set gap [distance $place [dict get $position [$cell getName]]]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "no leaf with room for [$cell getName]"
  }
  attach $cell CLK $best
  puts $summary "[$cell getName]: clock leaf [$best getName], [format %.1f [um $best_gap]] um away"
  place_among $cell [lmap iterm [$best getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getInst] ne $cell ? [$iterm getInst] : [continue]}
  }]
}

# A new cell that must stand with a group of start cells (a flop with the
# other sinks of its leaf) goes to their mean and stays there.
proc place_among {cell group} {
  global position fixed
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    if {[dict exists $position [$inst getName]]} {
      lassign [dict get $position [$inst getName]] x y
    } else {
      lassign [center $inst] x y
    }
    incr sum_x $x
    incr sum_y $y
  }
  dict set position [$cell getName] [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  dict set fixed [$cell getName] 1
}

join_leaf $accept_reg [leaves_of {u_scaler.out_*_reg}]
foreach copy {0 1} {
  set leaves [leaves_of "u_band_table.g_copy\\\[$copy\\\].*_reg"]
  foreach cell [lrange $copy_enable [expr {$copy * 20}] [expr {$copy * 20 + 19}]] {
    join_leaf $cell $leaves
  }
}
join_leaf $loaded_reg [leaves_of {u_cfg_regs.c*_reg}]

# The staging register's gate drives a root buffer and four buf_4 leaves of
# five flops each, spread as its flops are.
set step_flops [lmap inst [$block getInsts] {
  expr {[string match {u_cfg_regs.g_step*value*_reg} [plain_name [$inst getName]]] ? $inst : [continue]}
}]
set step_gates [lmap inst [$block getInsts] {
  expr {[string match {u_cfg_regs.g_step*u_cg_step.u_cell} [plain_name [$inst getName]]] ? $inst : [continue]}
}]
foreach cell $staging {
  place_among $cell $step_flops
}
place_among $gate $step_gates
set root_buffer [add_cell $cts_root_buffer clkbuf_0_u_cfg_regs.gclk_enable]
attach $root_buffer A [must_net u_cfg_regs.gclk_enable]
attach $root_buffer X [add_net clknet_0_u_cfg_regs.gclk_enable]
set enable_leaves 4
set enable_leaf_size 5
for {set leaf 0} {$leaf < $enable_leaves} {incr leaf} {
  set buffer [add_cell $cts_sink_buffer clkbuf_1_${leaf}__f_u_cfg_regs.gclk_enable]
  attach $buffer A [must_net clknet_0_u_cfg_regs.gclk_enable]
  set net [add_net clknet_1_${leaf}__leaf_u_cfg_regs.gclk_enable]
  attach $buffer X $net
  set group [lrange $staging [expr {$leaf * $enable_leaf_size}] [expr {($leaf + 1) * $enable_leaf_size - 1}]]
  foreach cell $group {
    attach $cell CLK $net
  }
  place_among $buffer $group
}

# scan enable of the nearest scan flop of the start design whose net has room
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $flop && [dict exists $start [$inst getName]]} {
    lappend scan_flops [list [$inst getName] [center $inst] [[$inst findITerm SCE] getNet]]
  }
}
settle 10
foreach cell $added {
  if {[[$cell getMaster] getName] ne $flop} {
    continue
  }
  set here [dict get $position [$cell getName]]
  set best ""
  foreach item $scan_flops {
    if {[load_count [lindex $item 2]] >= $max_fanout} {
      continue
    }
    set gap [distance [lindex $item 1] $here]
    if {$best eq "" || $gap < $best_gap} {
      set best [lindex $item 2]
      set best_gap $gap
    }
  }
  attach $cell SCE $best
}
settle 30

# Legalizes the given new cells with every other cell locked.
proc legalize {cells} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $cells} {
      dict set kept $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $kept {
    $inst setPlacementStatus $status
  }
}

# legal places: fill out, every start cell locked, the new cells placed
# from their first places
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
foreach cell $added {
  lassign [dict get $position [$cell getName]] x y
  set master [$cell getMaster]
  $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
}
detailed_placement

# The staging flops find free sites only up to 150 um around the step
# registers, so their leaves are drawn again from the legal places: groups
# in order of height, each leaf buffer at its group's mean and the root
# buffer at the mean of the leaves, legalized once more with all else
# locked.
set ordered [lsort -command {apply {{a b} {
  expr {[lindex [center $a] 1] - [lindex [center $b] 1]}
}}} $staging]
set leaf_buffers {}
for {set leaf 0} {$leaf < $enable_leaves} {incr leaf} {
  set buffer [must_inst clkbuf_1_${leaf}__f_u_cfg_regs.gclk_enable]
  set net [[$buffer findITerm X] getNet]
  set group [lrange $ordered [expr {$leaf * $enable_leaf_size}] [expr {($leaf + 1) * $enable_leaf_size - 1}]]
  set sum_x 0
  set sum_y 0
  foreach cell $group {
    [$cell findITerm CLK] disconnect
    attach $cell CLK $net
    lassign [center $cell] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  lappend leaf_buffers $buffer
}
set x [mean [lmap buffer $leaf_buffers {lindex [center $buffer] 0}]]
set y [mean [lmap buffer $leaf_buffers {lindex [center $buffer] 1}]]
$root_buffer setLocation [expr {round($x) - [[$root_buffer getMaster] getWidth] / 2}] \
  [expr {round($y) - [[$root_buffer getMaster] getHeight] / 2}]
legalize [concat $leaf_buffers [list $root_buffer]]
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] &&
      [dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts $summary "moved: $name"
    incr moved
  }
}
set displacement 0
foreach cell $added {
  lassign [dict get $position [$cell getName]] x y
  lassign [center $cell] cx cy
  set displacement [expr {max($displacement, abs($x - $cx) + abs($y - $cy))}]
}
puts $summary "new cells: [llength $added], start cells moved: $moved, largest move from the first place [format %.1f [um $displacement]] um"
if {$moved} {
  error "$moved start cells moved"
}

# Clock latency of the new registers against the start registers of their
# clock at the slow corner, on placement estimates, into the summary.
# Returns the start registers' mean latency of each clock and the new
# registers' latencies by name.
proc report_new_latencies {} {
  global added summary
  set new_flops [lmap cell $added {expr {[[$cell getMaster] isSequential] ? [$cell getName] : [continue]}}]
  set means {}
  set found {}
  dict for {clock items} [register_latencies slow] {
    set old {}
    set new {}
    foreach item $items {
      lassign $item pin latency
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[$inst getName] in $new_flops} {
        lappend new [list [plain_name [$inst getName]] $latency]
        dict set found [$inst getName] $latency
      } else {
        lappend old $latency
      }
    }
    dict set means $clock [mean $old]
    if {![llength $new]} {
      continue
    }
    set values [lmap item $new {lindex $item 1}]
    puts $summary [format "clock %s slow, placement estimates: start registers %.3f to %.3f ns (mean %.3f), new registers %.3f to %.3f ns" \
      $clock [tcl::mathfunc::min {*}$old] [tcl::mathfunc::max {*}$old] [mean $old] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    foreach item [lsort -real -index 1 $new] {
      puts $summary [format "  %s %.3f ns" {*}$item]
    }
  }
  return [list $means $found]
}

# Timing on placement estimates at the slow corner with OCV and the clocks'
# uncertainty: clocks propagated through the trees as built.
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
read_constraints $root/constraints/aoa_func.sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

# A leaf of the staging register whose flops come earlier than the mean of
# the clk_cfg registers by more than half a delay step gets a chain of
# clock delay cells in front of its buffer. Late leaves are left, and the
# summary shows them.
lassign [report_new_latencies] means latencies
set target [dict get $means clk_cfg]
set delays {}
foreach buffer $leaf_buffers {
  set sinks [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
  }]
  set leaf_mean [mean [lmap name $sinks {dict get $latencies $name}]]
  set count [expr {int(round(($target - $leaf_mean) / $clock_delay_step))}]
  puts $summary [format "leaf %s: mean %.3f ns against %.3f ns, %d delay cells" [$buffer getName] $leaf_mean $target [expr {max($count, 0)}]]
  set input [[$buffer findITerm A] getNet]
  for {set index 0} {$index < $count} {incr index} {
    set delay [add_cell $clock_delay_cell [$buffer getName]_delay$index]
    set net [add_net [$buffer getName]_delay${index}_net]
    [$buffer findITerm A] disconnect
    attach $delay A $input
    attach $delay X $net
    attach $buffer A $net
    set input $net
    lassign [center $buffer] x y
    $delay setLocation [expr {$x - [[$delay getMaster] getWidth] / 2}] $y
    $delay setPlacementStatus PLACED
    lappend delays $delay
  }
}
if {[llength $delays]} {
  legalize $delays
  estimate_parasitics -placement
  report_new_latencies
}

# Scan: each new flop goes into a chain of its clock no more than one flop
# longer than the shortest, after a flop on its own clock leaf where one is,
# else after the nearest. A predecessor on another branch of the tree left
# 0.027 ns of hold on the scan input at the fast corner (run e01-e).
set chains {}
set chain_clock {}
set channel [open $::env(START_FLOW)/scan_chains.tsv]
while {[gets $channel line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign [split $line \t] chain position clock name
  dict lappend chains $chain $name
  dict set chain_clock $chain $clock
}
close $channel

proc stitch {cell clock} {
  global chains chain_clock summary
  set shortest ""
  dict for {chain members} $chains {
    if {[dict get $chain_clock $chain] eq $clock && ($shortest eq "" || [llength $members] < $length)} {
      set shortest $chain
      set length [llength $members]
    }
  }
  set leaf [[$cell findITerm CLK] getNet]
  set here [center $cell]
  set best ""
  dict for {chain members} $chains {
    if {[dict get $chain_clock $chain] ne $clock || [llength $members] > $length + 1} {
      continue
    }
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set inst [must_inst [lindex $members $index]]
      set rank [list [expr {[[$inst findITerm CLK] getNet] ne $leaf}] [distance [center $inst] $here]]
      if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
          ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
        set best [list $chain $index]
        set best_rank $rank
      }
    }
  }
  lassign $best chain index
  set members [dict get $chains $chain]
  set next [[must_inst [lindex $members [expr {$index + 1}]]] findITerm SCD]
  set net [$next getNet]
  $next disconnect
  $next connect [[$cell findITerm Q] getNet]
  attach $cell SCD $net
  dict set chains $chain [linsert $members [expr {$index + 1}] [plain_name [$cell getName]]]
  puts $summary "[plain_name [$cell getName]]: chain $chain after [lindex $members $index][expr {[lindex $best_rank 0] ? "" : ", same clock leaf"}]"
}

foreach cell $added {
  if {[[$cell getMaster] getName] ne $flop} {
    continue
  }
  stitch $cell [expr {[string match u_cfg_regs.* [$cell getName]] ? "clk_cfg" : "clk_dsp"}]
}
set channel [open $build/scan_chains.tsv w]
puts $channel "# Scan chains of aoa_top with the stave enable, written by eco/stave_enable/place.tcl: chain, position from scan_in, clock, instance"
dict for {chain members} $chains {
  set position 0
  foreach name $members {
    puts $channel "$chain\t$position\t[dict get $chain_clock $chain]\t$name"
    incr position
  }
}
close $channel
dict for {chain members} $chains {
  puts $summary "chain $chain ([dict get $chain_clock $chain]): [llength $members] flops"
}

# The wires of every net whose pins changed go, and routing takes those
# nets up again; all other wires stay.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend touched [plain_name $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set channel [open $build/new_cells.txt w]
puts $channel "# cells that the stave-enable ECO adds, before routing: instance, cell"
foreach cell $added {
  puts $channel "[$cell getName] [[$cell getMaster] getName]"
}
close $channel
set channel [open $build/touched_nets.txt w]
puts $channel [join [lsort $touched] \n]
close $channel
puts $summary "nets new or with changed pins, to be routed: [llength $touched]"

filler_placement $fill_cells
check_placement -verbose -report_file_name $reports/place_check.rpt
global_connect
write_stage place
write_verilog $build/place.v

# Timing of the placed ECO at the slow corner with OCV and the clocks'
# uncertainty, on wire estimates from placement: the accept register's
# paths and every path through a new cell.
estimate_parasitics -placement
set timing [open $reports/place_timing.txt w]
puts $timing "# placed timing of the stave-enable ECO, slow corner, 5% OCV, placement wire estimates"
close $timing
set new_pins {}
foreach cell $added {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend new_pins [get_pins [$cell getName]/[[$iterm getMTerm] getName]]
    }
  }
}
report_checks -corner slow -path_delay max -from [get_cells u_scaler.out_accept_reg] -group_path_count 5 -format full_clock_expanded -digits 3 >> $reports/place_timing.txt
report_checks -corner slow -path_delay max -to [get_cells u_scaler.out_accept_reg] -group_path_count 3 -format full_clock_expanded -digits 3 >> $reports/place_timing.txt
report_checks -corner slow -path_delay max -through $new_pins -group_path_count 10 -digits 3 >> $reports/place_timing.txt
report_checks -corner fast -path_delay min -through $new_pins -group_path_count 10 -digits 3 >> $reports/place_timing.txt
report_new_latencies
# Tie nets aside, as at sign-off: three of release 1.2 drive 9 to 12 pins.
set over {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[$net getSigType] ni {POWER GROUND} && [load_count $net] > $max_fanout} {
    lappend over "[plain_name [$net getName]] [load_count $net]"
  }
}
puts $summary "nets over the fanout limit of $max_fanout: [llength $over] [join $over {, }]"
set worst_new [sta::worst_slack -max]
puts $summary "worst setup slack, whole block, slow corner with OCV, placement estimates: [format %.3f $worst_new] ns"
close $summary
puts [read [set channel [open $reports/place_summary.txt]]][close $channel]
