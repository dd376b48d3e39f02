# Worst estimate-to-estimate path of the fit loop at the slow corner, timed as sign-off times it
# LAYOUT_ODB: the final database, SPEF: sign-off's slow-corner SPEF of it, REPORT: the output file
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/signoff_timing.tcl
set root $::env(ROOT)

proc read_constraints {file} {
  read_sdc $file
}

# session as sign-off's, func mode at the slow corner
foreach lib [signoff_liberty slow] {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach {name value} {SIGNOFF_MODE func SIGNOFF_CORNER slow_1p08V_125C SIGNOFF_ROLE slow} {
  set ::$name $value
  set ::env($name) $value
}
read_constraints $root/constraints/aoa_func.sdc
# a deliberate fault for the check below
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(SPEF)

# the loop copy of the estimate, and the copy for everything else
set loop_flops [get_cells $fit_estimate]
set copy_flops [get_cells u_fit_loop.est_copy*]
if {![llength $loop_flops] || ![llength $copy_flops]} {
  error "no register matches $fit_estimate or u_fit_loop.est_copy*"
}
set from [get_pins -of_objects $loop_flops -filter "direction == input && name == CLK"]
set to [get_pins -of_objects $loop_flops -filter "direction == input && name == D"]
set report $::env(REPORT)
set channel [open $report w]
puts $channel "fit loop, slow corner (1.08 V, 125 C), func mode, sign-off's Liberty, SDC and SPEF"
puts $channel "estimate registers: [llength $loop_flops] in the loop copy, [llength $copy_flops] in the other copy"
set path [lindex [find_timing_paths -path_delay max -from $from -to $to -sort_by_slack] 0]
if {$path eq ""} {
  error "no timed path from the estimate to the estimate"
}
puts $channel [format "worst estimate-to-estimate slack: %.3f ns" [get_property $path slack]]

# No exception reaches the loop: every loop endpoint has a plain setup check
# on clk_dsp, neither unconstrained nor under a path delay, captured at 7.27 ns.
set single 0
set scratch [file rootname $::env(REPORT)].path
foreach pin $to {
  set end [lindex [find_timing_paths -path_delay max -to $pin] 0]
  if {$end eq ""} {
    error "[get_full_name $pin] is not timed"
  }
  set plain [expr {![$end is_unconstrained] && ![$end is_path_delay] &&
    [get_name [$end target_clk]] eq "clk_dsp" && [$end check_role] eq "setup"}]
  # A new report frees the path ends found before, so it comes last.
  report_checks -path_delay max -to [get_full_name $pin] -format full -digits 3 > $scratch
  set text [read [set file [open $scratch]]][close $file]
  set captured [regexp {\n\s+7\.270\s+7\.270\s+clock clk_dsp \(rise edge\)} $text]
  if {$plain && $captured} {
    incr single
  } else {
    puts $channel "  [get_full_name $pin]: not a plain one-period setup check on clk_dsp"
  }
}
file delete $scratch
puts $channel "loop endpoints with a plain one-period setup check on clk_dsp: $single of [llength $to]"

# registers and macro pins that each copy reaches in one cycle, by group
proc reached {flops} {
  set block [ord::get_db_block]
  set seen {}
  set ends {}
  set nets {}
  foreach flop $flops {
    lappend nets [[[sta::sta_to_db_inst $flop] findITerm Q] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      # scan data and enables are the shift path, not the loop's
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE CLK}} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]]} {
        regsub {(\\?\[[0-9]+\\?\])?_reg$} [$inst getName] "" group
        dict incr ends $group
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $ends
}

foreach {label flops} [list "loop copy" $loop_flops "other copy" $copy_flops] {
  puts $channel "$label of the estimate reaches in one cycle:"
  set ends [reached $flops]
  foreach group [lsort [dict keys $ends]] {
    puts $channel [format "  %-52s %5d" $group [dict get $ends $group]]
  }
}
close $channel
report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report
puts [read [set channel [open $report]]][close $channel]
if {$single != [llength $to]} {
  puts "fit_loop_report: FAIL, [expr {[llength $to] - $single}] loop endpoints are not plain one-period setup checks"
  exit 1
}
puts "fit_loop_report: PASS"
