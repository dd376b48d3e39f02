# Scan chains of aoa_top, stitched by placement
source $::env(FLOW_DIR)/common.tcl
read_stage place
setup_timing
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
file mkdir $reports

# clock of a register, traced back through clock gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach name {CLK A} {
      set input [$driver findITerm $name]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_first_stage {inst} {
  global sync_first_stages
  foreach pattern $sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  lassign $a x1 y1
  lassign $b x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# scan flops by clock
set flops [dict create]
set first_stages 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan flop [$inst getName]: no clock port found"
  }
  dict lappend flops $clock $inst
  incr first_stages [is_first_stage $inst]
}
dict for {clock insts} $flops {
  puts "scan flops on $clock: [llength $insts]"
}
if {!$first_stages} {
  error "no synchronizer first stage matches $sync_first_stages"
}

# serpentine order
# Columns run east to west. Within a column the order goes down, then up in
# the next one, so neighbours in a chain stand close together.
set core [$block getCoreArea]
set core_right [um [$core xMax]]
proc serpentine {insts} {
  global scan_column_width core_right
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set column [expr {int(($core_right - $x) / $scan_column_width)}]
    set along [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $along [$inst getName] $inst]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $keyed]]] {lindex $item 3}]
}

# The flop whose D a first stage drives, from either output and through at
# most one inverter, as in a synchronizer that resets to one
proc next_stage {inst} {
  foreach output {Q Q_N} {
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set nets [list $net]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_inv_* [$master getName]] || [string match sg13g2_buf_* [$master getName]]} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
          return [$iterm getInst]
        }
      }
    }
  }
  return ""
}

# Each synchronizer's second stage follows its first stage, so the first
# stage feeds the next flop in the chain and nothing else.
proc pair_stages {ordered} {
  set seconds {}
  foreach inst $ordered {
    if {[is_first_stage $inst] && [set second [next_stage $inst]] ne ""} {
      dict set seconds $inst $second
    }
  }
  set moved [dict create]
  foreach inst [dict values $seconds] {
    dict set moved $inst 1
  }
  set paired {}
  foreach inst $ordered {
    if {[dict exists $moved $inst]} {
      continue
    }
    lappend paired $inst
    if {[dict exists $seconds $inst]} {
      lappend paired [dict get $seconds $inst]
    }
  }
  return $paired
}

# chains: consecutive pieces of the serpentine, equal in length, and never
# cut between the two stages of a synchronizer
set chains {}
foreach {clock count} $scan_chains {
  if {![dict exists $flops $clock]} {
    error "no scan flop on $clock"
  }
  set ordered [pair_stages [serpentine [dict get $flops $clock]]]
  set total [llength $ordered]
  set first 0
  for {set k 0} {$k < $count} {incr k} {
    set last [expr {$k == $count - 1 ? $total - 1 : ($k + 1) * $total / $count - 1}]
    if {[is_first_stage [lindex $ordered $last]] && $last < $total - 1} {
      incr last
    }
    lappend chains [list $clock [lrange $ordered $first $last]]
    set first [expr {$last + 1}]
  }
}
set stitched [llength [concat {*}[lmap chain $chains {lindex $chain 1}]]]
set found [llength [concat {*}[dict values $flops]]]
if {$stitched != $found} {
  error "$stitched of $found scan flops in chains: a clock is missing from scan_chains"
}

# No chain ends on a synchronizer's first stage, whose output would then
# reach the scan-out port beside the second stage.
set index 0
foreach chain $chains {
  lassign $chain clock insts
  set last [expr {[llength $insts] - 1}]
  set move $last
  while {$move >= 0 && [is_first_stage [lindex $insts $move]]} {
    incr move -1
  }
  if {$move < 0} {
    error "chain $index holds only synchronizer first stages"
  }
  if {$move != $last} {
    set inst [lindex $insts $move]
    set insts [concat [lreplace $insts $move $move] [list $inst]]
    puts "chain $index: [$inst getName] moved to the end, after a synchronizer first stage"
    lset chains $index 1 $insts
  }
  incr index
}

# stitching
# Each scan input leaves its tie-low net for the previous flop's Q, or for
# the chain's scan_in buffer. The scan_out buffer, tied low until now, takes
# the last flop's Q.
proc output_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set buffer_master [$db findMaster $scan_port_buffer]
set released {}
set index 0
foreach chain $chains {
  lassign $chain clock insts
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $index: no scan_in or scan_out port"
  }
  if {[llength [[$scan_in getNet] getITerms]]} {
    error "chain $index: scan_in\[$index\] already has loads"
  }

  # scan_in buffer at the pin
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect [$scan_in getNet]
  [$buffer findITerm X] connect $buffered
  $buffer setLocation {*}[port_location $scan_in]
  $buffer setPlacementStatus PLACED

  set previous $buffered
  foreach inst $insts {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      dict set released [[$scan_data getNet] getName] 1
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [output_net $inst]
  }

  # scan_out buffer, driven by the last flop
  set out_net [$scan_out getNet]
  set drivers [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    error "scan_out\[$index\] has [llength $drivers] drivers"
  }
  set out_buffer [[lindex $drivers 0] getInst]
  set out_input [$out_buffer findITerm A]
  if {$out_input eq "NULL"} {
    error "scan_out\[$index\] is driven by [[$out_buffer getMaster] getName], not a buffer"
  }
  dict set released [[$out_input getNet] getName] 1
  $out_input disconnect
  $out_input connect $previous
  $out_buffer setLocation {*}[port_location $scan_out]
  $out_buffer setPlacementStatus PLACED
  incr index
}

# tie cells left without loads
set removed 0
foreach name [dict keys $released] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads]} {
    continue
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
  incr removed
}
puts "tie cells removed: $removed"

# chain list for the shift simulation, and a summary
set list_file [open $build/scan_chains.tsv.tmp w]
puts $list_file "# Scan chains of aoa_top, written by flow/scan.tcl: chain, position from scan_in, clock, instance"
set summary [open $reports/scan_summary.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock insts
  set length 0.0
  set previous [center [$block findInst "scan_in_buffer_$index"]]
  set position 0
  foreach inst $insts {
    puts $list_file "$index\t$position\t$clock\t[string map {\\ {}} [$inst getName]]"
    set here [center $inst]
    set length [expr {$length + [distance $previous $here]}]
    set previous $here
    incr position
  }
  set last [lindex $insts end]
  puts $summary [format "chain %d: %s, %d flops, %.0f um by Manhattan distance, last %s" \
    $index $clock [llength $insts] $length [$last getName]]
  incr index
}
close $list_file
file rename -force $build/scan_chains.tsv.tmp $build/scan_chains.tsv
close $summary

# The port nets of the chains are long, so they get buffered here.
estimate_parasitics -placement
repair_design -match_cell_footprint
detailed_placement
check_placement -verbose -report_file_name $reports/scan_check_placement.rpt

# every chain checked again in the database, through the buffers of repair
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
    if {![llength $driver]} {
      return [lindex [$net getBTerms] 0]
    }
    if {[llength $driver] != 1} {
      return ""
    }
    set driver [lindex $driver 0]
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set index 0
foreach chain $chains {
  lassign $chain clock insts
  set expected [$block findBTerm "scan_in\[$index\]"]
  foreach inst $insts {
    if {[source_of [$inst findITerm SCD]] ne $expected} {
      error "chain $index: [$inst getName]/SCD is not driven by the previous link"
    }
    if {[clock_port [$inst findITerm CLK]] ne $clock} {
      error "chain $index: [$inst getName] is not on $clock"
    }
    set expected [$inst findITerm Q]
  }
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_driver [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[source_of [[[lindex $out_driver 0] getInst] findITerm A]] ne $expected} {
    error "chain $index: scan_out\[$index\] is not driven by the last flop"
  }
  if {[is_first_stage [lindex $insts end]]} {
    error "chain $index ends on the synchronizer first stage [[lindex $insts end] getName]"
  }
  incr index
}

write_stage scan
puts [read [set channel [open $reports/scan_summary.txt]]][close $channel]
