# Scan-inserted netlists of aoa_top and its scan chains, traced in the final layout
source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set top [$block getName]
set out $::env(VIEWS_BUILD)

# netlists
# Fill cells have supply pins alone and no function, so they stay out of both
# netlists. The second one carries the supply connections for LVS.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $physical [$master getName]]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    dict set physical [$master getName] 1
  }
}
puts "netlist: left out [join [dict keys $physical]]"
write_verilog -remove_cells [dict keys $physical] $out/$top.v
write_verilog -include_pwr_gnd -remove_cells [dict keys $physical] $out/$top.pg.v

# scan chains as the flow listed them
set chains {}
set channel [open $::env(SCAN_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || ![string length [string trim $line]]} {
    continue
  }
  lassign [split $line \t] chain position clock name
  dict lappend chains $chain [list $position $clock $name]
}
close $channel

# The driver behind an input pin, through the buffers and hold delay cells
# of repair: an instance pin, a port, or "" where a net has several drivers.
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
    if {![llength $drivers]} {
      return [lindex [$net getBTerms] 0]
    }
    if {[llength $drivers] != 1} {
      return ""
    }
    set driver [lindex $drivers 0]
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# the clock port of a flop, back through the tree's buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
    if {[llength $drivers] != 1} {
      return ""
    }
    set inst [[lindex $drivers 0] getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_port {object} {
  return [string match *dbBTerm $object]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc describe {object} {
  if {$object eq ""} {
    return "nothing"
  }
  if {[is_port $object]} {
    return "port [$object getName]"
  }
  return "[plain [[$object getInst] getName]]/[[$object getMTerm] getName]"
}

# Each chain is traced back from its scan_out port to its scan_in port and
# must meet the listed flops in their order, each on the listed clock, with
# its scan enable on scan_en.
set failures {}
set scan_en [$block findBTerm scan_en]
set summary {}
dict for {chain links} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    lappend failures "chain $chain has no scan_in or scan_out port"
    continue
  }
  set buffer [lindex [lmap iterm [[$scan_out getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set expected [lreverse [lmap link [lsort -integer -index 0 $links] {lindex $link 2}]]
  set clocks [lsort -unique [lmap link $links {lindex $link 1}]]
  if {[llength $clocks] != 1} {
    lappend failures "chain $chain is listed on the clocks $clocks"
  }
  set found {}
  set at [source_of [[$buffer getInst] findITerm A]]
  while {$at ne "" && ![is_port $at] && [[$at getMTerm] getName] eq "Q"} {
    set flop [$at getInst]
    lappend found [plain [$flop getName]]
    if {[llength $found] > [llength $expected]} {
      break
    }
    if {[source_of [$flop findITerm SCE]] ne $scan_en} {
      lappend failures "chain $chain: [plain [$flop getName]]/SCE is not on scan_en"
    }
    set clock [clock_port [$flop findITerm CLK]]
    if {$clock ni $clocks} {
      lappend failures "chain $chain: [plain [$flop getName]] is clocked from '$clock'"
    }
    set at [source_of [$flop findITerm SCD]]
  }
  if {$at ne $scan_in} {
    lappend failures "chain $chain: the trace from scan_out\[$chain\] ends at [describe $at] after [llength $found] flops"
  }
  if {$found ne $expected} {
    set first [lsearch -exact -not [lmap a $found b $expected {expr {$a eq $b}}] 1]
    lappend failures "chain $chain: flop [expr {[llength $expected] - $first - 1}] is [lindex $found $first], the list has [lindex $expected $first]"
  }
  lappend summary [list $chain $clocks [llength $links] [lindex $expected end] [lindex $expected 0]]
}
if {![dict size $chains]} {
  lappend failures "no chain in $::env(SCAN_CHAINS)"
}
set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [expr {[$inst findITerm SCD] ne "NULL"}]
}
set listed [llength [concat {*}[dict values $chains]]]
if {$scan_flops != $listed} {
  lappend failures "$scan_flops scan flops in the layout, $listed in the chains"
}

# description
set report [open $out/${top}_scan.txt w]
puts $report "# Scan chains of $top, traced in the final layout by views/netlist.tcl"
puts $report "# Shift: scan_en = 1, test_mode = 1, both resets held high, 40 ns per shift cycle on the chain's clock, rising edge."
puts $report "# Data shift in at scan_in and out at scan_out without inversion, the flop nearest scan_in first."
puts $report [format "%-6s %-8s %-12s %-12s %7s  %-40s %s" chain clock scan_in scan_out length "first flop (after scan_in)" "last flop (before scan_out)"]
foreach item $summary {
  lassign $item chain clocks length first last
  puts $report [format "%-6s %-8s %-12s %-12s %7d  %-40s %s" $chain [join $clocks ,] "scan_in\[$chain\]" "scan_out\[$chain\]" $length $first $last]
}
puts $report "scan flops: $scan_flops in [dict size $chains] chains"
foreach failure $failures {
  puts $report "FAIL: $failure"
}
puts $report "scan: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report
puts [read [set channel [open $out/${top}_scan.txt]]][close $channel]
if {[llength $failures]} {
  exit 1
}
file copy -force $::env(SCAN_CHAINS) $out/${top}_scan_order.tsv
