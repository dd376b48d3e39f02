# Clock rebalance of the routed tree on extracted wires, sourced by eco.tcl

# The ECO rebalances the routed tree where a clock's skew exceeds
# eco_clock_skew or an SRAM lead is off by more than eco_sram_lead_tolerance.
# It plans for a window narrower than the skew limit of the clock plan,
# because a new chain's wires are known only after routing. The settings
# stay here, with the only stage that reads them.
set eco_clock_skew 0.20
set eco_clock_window 0.15
set eco_sram_lead_tolerance 0.10
set eco_clock_removable {^(clock_delay|delaybuf|eco_clock_delay)_}

proc clock_net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc clock_output_net {inst} {
  if {![regexp {^sg13g2_(buf|slgcp)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc clock_sta_pin {iterm} {
  return [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# A delay buffer of the tree that drives a single pin can be taken out.
# Returns that pin, or "" for any other cell.
proc series_load {inst} {
  global eco_clock_removable
  if {![regexp $eco_clock_removable [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return ""
  }
  set net [clock_output_net $inst]
  if {$net eq "" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads [clock_net_loads $net]
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

# The delay buffers in series below a load pin, and the pin where they end
proc clock_branch {iterm} {
  set chain {}
  while {[set next [series_load [$iterm getInst]]] ne ""} {
    lappend chain [$iterm getInst]
    set iterm $next
  }
  return [list $chain $iterm]
}

# delay of a tree cell at the slow corner, input to output
proc clock_cell_delay {inst} {
  set in [clock_latency [clock_sta_pin [$inst findITerm A]] slow]
  set out [clock_latency [clock_sta_pin [$inst findITerm X]] slow]
  return [expr {$out - $in}]
}

# registers and their latencies below a pin of the tree: {iterm latency ...}
proc registers_below {iterm} {
  global clock_register_latency clock_net_registers
  if {[dict exists $clock_register_latency $iterm]} {
    return [list $iterm [dict get $clock_register_latency $iterm]]
  }
  set net [clock_output_net [$iterm getInst]]
  if {$net eq ""} {
    return {}
  }
  set name [$net getName]
  if {![dict exists $clock_net_registers $name]} {
    set found {}
    foreach load [clock_net_loads $net] {
      lappend found {*}[registers_below [lindex [clock_branch $load] 1]]
    }
    dict set clock_net_registers $name $found
  }
  return [dict get $clock_net_registers $name]
}

# Top down from a net of the tree: every load whose registers lie outside
# low to high is shifted into the window where it can be, by taking delay
# buffers out of its own chain or by a new chain of delay cells ahead of it,
# and the loads below are balanced in turn. Edits go to clock_edits, and the
# expected shift of each register to clock_shift.
proc plan_clock_net {net shift low high} {
  global clock_edits clock_shift clock_cell_delays clock_step
  foreach load [clock_net_loads $net] {
    lassign [clock_branch $load] chain node
    set items [registers_below $node]
    if {![llength $items]} {
      continue
    }
    set values [dict values $items]
    set earliest [expr {[tcl::mathfunc::min {*}$values] + $shift}]
    set latest [expr {[tcl::mathfunc::max {*}$values] + $shift}]
    set change 0.0
    if {$latest > $high && [llength $chain]} {
      set cells [lsort -real -decreasing -index 1 [lmap inst $chain {list $inst [dict get $clock_cell_delays $inst]}]]
      set removed {}
      foreach item $cells {
        lassign $item inst delay
        if {$change >= $latest - $high} {
          break
        }
        if {$earliest - $change - $delay >= $low} {
          lappend removed $inst
          set change [expr {$change + $delay}]
        }
      }
      if {[llength $removed]} {
        lappend clock_edits [list remove $removed]
      }
      set change [expr {-$change}]
    } elseif {$earliest < $low} {
      set count [expr {min(int(ceil(($low - $earliest) / $clock_step - 1e-6)), int(floor(($high - $latest) / $clock_step + 1e-6)))}]
      if {$count > 0} {
        lappend clock_edits [list add $node $count]
        set change [expr {$count * $clock_step}]
      }
    }
    set below [clock_output_net [$node getInst]]
    if {$below ne "" && ($earliest + $change < $low || $latest + $change > $high)} {
      plan_clock_net $below [expr {$shift + $change}] $low $high
    } else {
      foreach iterm [dict keys $items] {
        dict set clock_shift $iterm [expr {$shift + $change}]
      }
    }
  }
}

# A chain of delay cells ahead of a pin, named on from the last ECO cell
proc add_clock_delays {iterm count} {
  global clock_delay_cell eco_clock_count
  set pin [clock_sta_pin $iterm]
  set location [lmap value [[$iterm getInst] getLocation] {um $value}]
  for {set k 0} {$k < $count} {incr k} {
    incr eco_clock_count
    insert_buffer -buffer_cell $clock_delay_cell -load_pins $pin -location $location \
      -buffer_name eco_clock_delay_$eco_clock_count -net_name eco_clock_delay_net_$eco_clock_count
  }
}

# Each delay buffer goes by hand: its load moves to the buffer's input net,
# and the buffer and its output net are deleted. remove_buffers stops with
# GRT-0703 while the global router works incrementally, because it merges
# the routed wires of the two nets, and with an empty list it would strip
# every buffer of the design.
proc remove_clock_delays {insts} {
  foreach inst $insts {
    set load [series_load $inst]
    if {$load eq ""} {
      error "[$inst getName] is not a delay buffer of the clock tree"
    }
    set input [[$inst findITerm A] getNet]
    set output [$load getNet]
    $load disconnect
    $load connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Register clock pins that launch into or capture from each SRAM clock pin
proc sram_registers {} {
  global sram_clock_pins
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    foreach clock_pin $sram_clock_pins {
      set port [string map {_CLK ""} $clock_pin]
      if {![llength [get_pins -quiet $name/$clock_pin]]} {
        continue
      }
      set inputs [get_pins -quiet [lmap suffix {ADDR* DIN* MEN WEN REN} {string cat $name/${port}_ $suffix}]]
      set outputs [get_pins -quiet $name/${port}_DOUT*]
      set registers {}
      foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        if {![$start is_top_level_port]} {
          lappend registers [get_full_name $start]
        }
      }
      foreach end [get_fanout -from $outputs -flat -endpoints_only] {
        if {![$end is_top_level_port]} {
          lappend registers [get_full_name [$end instance]]/CLK
        }
      }
      set iterms {}
      foreach register [lsort -unique $registers] {
        set pin [sta::find_pin $register]
        if {$pin ne "NULL"} {
          lappend iterms [sta::sta_to_db_pin $pin]
        }
      }
      dict set found $inst $clock_pin $iterms
    }
  }
  return $found
}

# Skew of every clock and lead of every SRAM on the parasitics read, and
# the edits that bring them into the window and within the lead tolerance.
# Returns 1 where it changed the tree.
proc rebalance_clocks {channel} {
  global clock_register_latency clock_net_registers clock_edits clock_shift clock_cell_delays clock_step
  global eco_clock_window eco_clock_skew eco_sram_lead_tolerance sram_clock_lead eco_clock_removable eco_clock_count
  set block [ord::get_db_block]

  # latencies and delay buffers on the parasitics read
  set by_clock [register_latencies slow]
  set clock_register_latency {}
  dict for {clock items} $by_clock {
    foreach item $items {
      lassign $item pin latency
      dict set clock_register_latency [sta::sta_to_db_pin $pin] $latency
    }
  }
  set clock_cell_delays {}
  set eco_clock_count 0
  foreach inst [$block getInsts] {
    if {[series_load $inst] ne ""} {
      dict set clock_cell_delays $inst [clock_cell_delay $inst]
    }
    regexp {^eco_clock_delay_(\d+)$} [$inst getName] -> index
    if {[info exists index]} {
      set eco_clock_count [expr {max($eco_clock_count, $index)}]
      unset index
    }
  }
  set single [lmap {inst delay} $clock_cell_delays {
    expr {[[$inst getMaster] getName] eq "sg13g2_buf_1" ? $delay : [continue]}
  }]
  set clock_step [lindex [lsort -real $single] [expr {[llength $single] / 2}]]
  puts $channel [format "clock delay buffers: %d, delay cell step %.3f ns" [dict size $clock_cell_delays] $clock_step]

  # Registers: for each clock off its skew target, the window top is swept
  # down from the latest register, and the plan that fits the window with
  # the fewest cells added less cells removed is kept.
  set edits {}
  set clock_shift {}
  set clock_net_registers {}
  dict for {clock items} $by_clock {
    set values [lmap item $items {lindex $item 1}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    puts $channel [format "clock %s: latency %.3f to %.3f ns, skew %.3f ns" $clock $earliest $latest [expr {$latest - $earliest}]]
    if {$latest - $earliest <= $eco_clock_skew} {
      continue
    }
    set net [[$block findBTerm $clock] getNet]
    set best {}
    for {set high $latest} {$high >= max($earliest + $eco_clock_window, $latest - 0.4)} {set high [expr {$high - 0.01}]} {
      set clock_edits {}
      set clock_shift {}
      plan_clock_net $net 0.0 [expr {$high - $eco_clock_window}] $high
      set added 0
      set removed 0
      foreach edit $clock_edits {
        if {[lindex $edit 0] eq "add"} {
          incr added [lindex $edit 2]
        } else {
          incr removed [llength [lindex $edit 1]]
        }
      }
      set expected [lmap item $items {
        lassign $item pin latency
        set iterm [sta::sta_to_db_pin $pin]
        expr {$latency + ([dict exists $clock_shift $iterm] ? [dict get $clock_shift $iterm] : 0.0)}
      }]
      set skew [expr {[tcl::mathfunc::max {*}$expected] - [tcl::mathfunc::min {*}$expected]}]
      set cost [expr {$added - $removed + ($skew > $eco_clock_window + 0.005 ? 1e4 * $skew : 0.0)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $high $clock_edits $clock_shift $added $removed $skew]
      }
    }
    lassign $best cost high clock_edits shift added removed skew
    puts $channel [format "clock %s: window %.3f to %.3f ns, %d delay cells added, %d removed, expected skew %.3f ns" \
      $clock [expr {$high - $eco_clock_window}] $high $added $removed $skew]
    lappend edits {*}$clock_edits
    set clock_shift_all($clock) $shift
  }
  set clock_shift {}
  foreach clock [array names clock_shift_all] {
    set clock_shift [dict merge $clock_shift $clock_shift_all($clock)]
  }

  # SRAMs: each macro's buffer gets delay cells ahead of it where its pins
  # lead by too much, or loses delay buffers of its own chain where they
  # lead by too little, on the register latencies expected after the edits.
  set registers [sram_registers]
  dict for {macro pins} $registers {
    set own {}
    set leads {}
    dict for {clock_pin iterms} $pins {
      set own [clock_latency [sta::find_pin [$macro getName]/$clock_pin] slow]
      set values [lmap iterm $iterms {
        set latency [clock_latency [clock_sta_pin $iterm] slow]
        if {$latency eq ""} {
          continue
        }
        expr {$latency + ([dict exists $clock_shift $iterm] ? [dict get $clock_shift $iterm] : 0.0)}
      }]
      lappend leads [expr {[mean $values] - $own}]
    }
    set buffer [[[[$macro findITerm [lindex [dict keys $pins] 0]] getNet] getFirstOutput] getInst]
    set chain {}
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [series_load [$driver getInst]] ne ""} {
      lappend chain [$driver getInst]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set options {}
    for {set count 0} {$count <= 4} {incr count} {
      lappend options [list add $count [expr {-$count * $clock_step}]]
    }
    set change 0.0
    for {set count 1} {$count <= [llength $chain]} {incr count} {
      set change [expr {$change + [dict get $clock_cell_delays [lindex $chain $count-1]]}]
      lappend options [list remove [lrange $chain 0 $count-1] $change]
    }
    set best {}
    foreach option $options {
      set error [tcl::mathfunc::max {*}[lmap lead $leads {expr {abs($lead + [lindex $option 2] - $sram_clock_lead)}}]]
      if {![llength $best] || $error < [lindex $best 0] - 0.01} {
        set best [list $error $option]
      }
    }
    lassign $best error option
    set now [tcl::mathfunc::max {*}[lmap lead $leads {expr {abs($lead - $sram_clock_lead)}}]]
    set note [format "sram %s: lead %s ns on the expected registers" [$macro getName] [join [lmap lead $leads {format %.3f $lead}] " and "]]
    if {$now > 0.6 * $eco_sram_lead_tolerance && $error < $now - 0.02} {
      if {[lindex $option 0] eq "add" && [lindex $option 1]} {
        lappend edits [list add [$buffer findITerm A] [lindex $option 1]]
        append note ", [lindex $option 1] delay cells added"
      } elseif {[lindex $option 0] eq "remove"} {
        lappend edits [list remove [lindex $option 1]]
        append note ", [llength [lindex $option 1]] delay buffers removed"
      }
      append note [format ", expected within %.3f ns of the target" $error]
    }
    puts $channel $note
  }

  # edits, removals first so that no new cell sits in a chain taken out
  set removals {}
  foreach edit $edits {
    if {[lindex $edit 0] eq "remove"} {
      lappend removals {*}[lindex $edit 1]
    }
  }
  if {[llength $removals]} {
    puts $channel "delay buffers removed: [join [lmap inst $removals {$inst getName}] { }]"
    remove_clock_delays $removals
  }
  set added 0
  foreach edit $edits {
    if {[lindex $edit 0] eq "add"} {
      add_clock_delays [lindex $edit 1] [lindex $edit 2]
      incr added [lindex $edit 2]
    }
  }
  puts $channel "clock rebalance: $added delay cells added, [llength $removals] delay buffers removed"
  return [expr {$added || [llength $removals]}]
}

# whether every clock skew and SRAM lead meets the ECO's own targets
proc clocks_on_target {} {
  global eco_clock_skew eco_sram_lead_tolerance sram_clock_lead
  dict for {clock items} [register_latencies slow] {
    set values [lmap item $items {lindex $item 1}]
    if {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] > $eco_clock_skew} {
      return 0
    }
  }
  foreach lead [sram_leads slow] {
    if {abs([lindex $lead 1] - $sram_clock_lead) > $eco_sram_lead_tolerance} {
      return 0
    }
  }
  return 1
}
