# Power of a stage database at the typical corner on the workload's switching activity
set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {POWER_ODB POWER_ACTIVITY} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "power_estimate: FAIL, $name is not set or names no file"
    exit 1
  }
}
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  puts "power_estimate: FAIL, no parasitics $spef"
  exit 1
}
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 2
}
source $root/flow/settings.tcl
set_thread_count $threads

# typical views
# The kit's SRAM views make the read data pins register outputs, so the
# timer drops their workload activity, and the read data nets and the
# buffers and registers behind them are counted without switching.
read_liberty $cell_lib(typ)
foreach master $macro_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# parasitics
# Without extracted parasitics the wires are estimated from placement with
# the clock layers of the flow, as the tree stage sees them.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
set ::clock_tree_built 1
read_sdc $root/constraints/aoa_func.sdc
if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} else {
  estimate_parasitics -placement
}

# workload activity, by pin name
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# clock network activity
# The workload's activity is matched by pin name, and the names of the tree
# cells repeat from run to run, so a new delay cell or tree buffer can take
# the activity of a cell of the simulated layout that sat behind another
# clock gate. Every buffer of the tree takes the activity of the clock port
# or of the gate output that heads its branch instead.
proc activity_of {name} {
  set key [string map {\\ {} / .} $name]
  if {![info exists ::so::activity($key)]} {
    puts "power_estimate: FAIL, no workload activity for $name"
    exit 1
  }
  return $::so::activity($key)
}

set tree_pins 0
set gate_count 0
foreach port {clk_dsp clk_cfg} {
  set queue [list [list [[$block findBTerm $port] getNet] [activity_of $port]]]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net activity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {[regexp {^sg13g2_(slgcp|lgcp)} $master]} {
        set output [$inst findITerm GCLK]
        incr gate_count
        lappend queue [list [$output getNet] [activity_of $name/GCLK]]
        continue
      }
      if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
        continue
      }
      set output [$inst findITerm X]
      foreach pin [list $name/A $name/X] {
        sta::set_power_pin_activity [sta::find_pin [string map {\\ {}} $pin]] {*}$activity
        incr tree_pins
      }
      lappend queue [list [$output getNet] $activity]
    }
  }
}
puts "power_estimate: $tree_pins tree buffer pins set from $gate_count clock gates and the clock ports"

# power by group
# Groups follow sign-off: macros, then cells that drive a clock, then
# registers, then everything else.
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [get_full_name [$pin instance]] 1
  }
}
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
foreach group {total clock sequential combinational macro} {
  set power($group) 0.0
  set count($group) 0
}
set unannotated 0
set clock_count {}
set clock_power {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set group macro
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
  }
  set value [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {$group eq "clock"} {
    set cell [get_property $inst ref_name]
    dict incr clock_count $cell
    dict set clock_power $cell [expr {([dict exists $clock_power $cell] ? [dict get $clock_power $cell] : 0.0) + $value}]
  }
  set power($group) [expr {$power($group) + $value}]
  set power(total) [expr {$power(total) + $value}]
  incr count($group)
  incr count(total)
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$inst liberty_cell] eq "NULL"} {
      continue
    }
    if {[lindex [get_property $pin activity] 2] ni {user clock}} {
      incr unannotated
    }
  }
}
puts "power_estimate: $unannotated pins without workload activity take the timer's propagated activity"
report_power -digits 4

foreach group {total clock sequential combinational macro} {
  puts [format "power %-13s %7d cells %8.3f mW" $group $count($group) [expr {$power($group) * 1e3}]]
}
dict for {cell cells} $clock_count {
  puts [format "power clock %-19s %5d cells %8.3f mW" $cell $cells [expr {[dict get $clock_power $cell] * 1e3}]]
}
