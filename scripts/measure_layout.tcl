# Utilization, clock insertion delay, skew and SRAM clock lead of the final layout
#
# openroad -exit -no_init scripts/measure_layout.tcl, with FLOW_DIR, FLOW_BUILD
# and ROOT set as the flow sets them, LAYOUT_ODB the database to measure and
# MEASURE_DIR the folder of the report. Parasitics are extracted afresh from
# the database (see below). The script fails, after writing what it measured, when a
# register or SRAM clock pin has no propagated clock, when a clock pin hangs
# on a clock port without a tree between, when an SRAM's clock lead at the
# slow corner is off the target of the clock plan by more than its tolerance,
# or when a clock's skew at the slow corner exceeds its limit.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/reports.tcl

set odb $::env(LAYOUT_ODB)
set out $::env(MEASURE_DIR)
file mkdir $out
if {![file exists $odb]} {
  error "measure_layout: no database $odb"
}
read_db $odb
read_views
set block [ord::get_db_block]
set report [open $out/measure.txt w]
fconfigure $report -buffering line
puts $report "# Measured by scripts/measure_layout.tcl on $odb"
set failures {}

# utilization: standard cells but fill, over the core less the macros
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die [$block getDieArea]
set macro_area 0.0
set cell_area 0.0
set cells 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    incr fill
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report [format "die: %.2f x %.2f um, %.4f mm2" [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]] / 1e6}]]
puts $report [format "core: %.2f x %.2f um, %.0f um2; macros %.0f um2" [um [$core dx]] [um [$core dy]] $core_area $macro_area]
puts $report [format "standard cells: %d (fill aside: %d), %.0f um2" $cells $fill $cell_area]
puts $report [format "utilization: %.4f of the core by cells and macros (the floorplan's measure, 0.53 at the start)" \
  [expr {($cell_area + $macro_area) / $core_area}]]
puts $report [format "utilization: %.4f of the core less the macros by cells" [expr {$cell_area / ($core_area - $macro_area)}]]

# every clock pin of a register or macro behind a tree
set untreed 0
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  if {[llength [[$iterm getNet] getBTerms]]} {
    incr untreed
    if {$untreed <= 5} {
      lappend failures "clock pin [get_full_name $pin] hangs on the clock port without a tree"
    }
  }
}
if {$untreed} {
  lappend failures "$untreed clock pins hang on a clock port without a tree"
}
puts $report "clock pins on a port without a tree: $untreed"

# routed signal nets
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
puts $report "signal nets with routed wires: $routed"
if {!$routed} {
  lappend failures "no signal net is routed"
}

proc finish {} {
  global report failures out
  foreach failure $failures {
    puts $report "FAIL: $failure"
  }
  puts $report "measure_layout: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
  close $report
  puts [read [set channel [open $out/measure.txt]]][close $channel]
  exit [expr {[llength $failures] ? 1 : 0}]
}
if {[llength $failures]} {
  finish
}

# timing with the clock tree built, on parasitics extracted here
set ::clock_tree_built 1
setup_timing
# The kit's rules are nominal: the wire capacitance is taken times 1.12 at
# the slow corner and 0.88 at the fast one, as sign-off takes it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach {scene scale} {slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $out/measure_$scene.spef
}
foreach scene {slow fast} {
  read_spef -corner $scene $out/measure_$scene.spef
}

# insertion delay and skew at the registers, and each SRAM's lead
foreach scene {slow fast} {
  set latencies [register_latencies $scene]
  if {![dict size $latencies]} {
    lappend failures "no register has a propagated clock at the $scene corner"
  }
  dict for {clock items} $latencies {
    set values [lmap item $items {lindex $item 1}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "clock %s %s: %d registers, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $clock $scene [llength $values] $low $high [mean $values] [expr {$high - $low}]]
    if {$scene eq "slow" && $high - $low > $clock_skew_limit} {
      lappend failures [format "%s skew %.3f ns at the slow corner exceeds %.2f ns" $clock [expr {$high - $low}] $clock_skew_limit]
    }
  }
  foreach lead [sram_leads $scene] {
    lassign $lead pin value own registers count
    set mark ""
    if {$scene eq "slow" && abs($value - $sram_clock_lead) > $sram_clock_lead_tolerance} {
      set mark [format ", outside the target %.2f +- %.2f ns" $sram_clock_lead $sram_clock_lead_tolerance]
      lappend failures [format "SRAM clock lead %.3f ns at %s is outside %.2f +- %.2f ns" $value $pin $sram_clock_lead $sram_clock_lead_tolerance]
    }
    puts $report [format "sram lead %s %s: %.3f ns (pin %.3f ns, %d registers at %.3f ns)%s" $pin $scene $value $own $count $registers $mark]
  }
}
set missing 0
foreach pin [sta::all_registers -clock_pins] {
  if {[clock_arrival $pin slow] eq ""} {
    incr missing
  }
}
puts $report "register and macro clock pins without a propagated clock: $missing"
if {$missing} {
  lappend failures "$missing register or macro clock pins have no propagated clock"
}

finish
