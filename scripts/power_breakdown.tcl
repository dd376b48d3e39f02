# Clock network of a layout, load pin by load pin, for scripts/power_breakdown.py
foreach name {POWER_ODB POWER_CLOCK_PORTS POWER_TREE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power_breakdown: FAIL, $name is not set"
    exit 1
  }
}
set odb $::env(POWER_ODB)
if {![file exists $odb]} {
  puts "power_breakdown: FAIL, no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# The walk goes on through buffers, inverters and clock gates, and stops at
# every other pin, which is a register, a macro or a cell that uses the clock as data.
set table [open $::env(POWER_TREE).tmp w]
puts $table "kind\tclock\tdriver\tinstance\tmaster\tpin"
foreach port $::env(POWER_CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "power_breakdown: FAIL, no clock port $port in $odb"
    exit 1
  }
  puts $table "port\t$port\t\t\t\t"
  set queue [list [list [$bterm getNet] $port]]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net driver
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set name [string map {\\ {}} [$inst getName]]
      puts $table "load\t$port\t$driver\t$name\t$master\t$pin"
      if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate|slgcp|lgcp)} $master] || $pin ni {A CLK}
          || [info exists walked($name)]} {
        continue
      }
      set walked($name) 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $name]
        }
      }
    }
  }
}
puts $table "instances\t[llength [$block getInsts]]\t\t\t\t"
puts $table "end\t\t\t\t\t"
close $table
file rename -force $::env(POWER_TREE).tmp $::env(POWER_TREE)
puts "power_breakdown: clock network of $odb written to $::env(POWER_TREE)"
