# Timing of a stage as sign-off reads it, sourced after common.tcl

# corners: standard cell Liberty, SRAM Liberty, factor on the extracted capacitance
# Sign-off of releases 1.2 and 1.3 reads the standard cells from the
# platform's folder (revision 0.1.3), release 1.4 from the kit's (0.1.4):
# cell_lib_dir of the settings follows the configuration in use.
# The kit's own files (0.1.4) give every input pin a capacitance range, whose
# upper end OpenSTA takes for late arrivals and lower end for early ones,
# 11.6% above and 10% below nominal on average. Timed with those, the fit loop
# read 0.19 ns less setup slack than at sign-off (run r08-d).
set signoff_corners {
  slow {slow_1p08V_125C slow_1p08V_125C 1.12}
  fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
  typ  {typ_1p20V_25C   typ_1p20V_25C   1.0}
}
set signoff_modes {func shift}

proc signoff_liberty {corner} {
  global cell_lib_dir kit_dir macro_masters signoff_corners
  lassign [dict get $signoff_corners $corner] cells srams
  set files [list $cell_lib_dir/sg13g2_stdcell_$cells.lib]
  foreach master $macro_masters {
    lappend files $kit_dir/sg13g2_sram/lib/${master}_$srams.lib
  }
  return $files
}

# cut layer resistances of the kit's technology LEF
proc kit_cut_resistances {} {
  global tech_lef
  set found {}
  set cut 0
  set channel [open $tech_lef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  close $channel
  if {![dict size $found]} {
    error "no cut layer resistance in $tech_lef"
  }
  return $found
}

# Sign-off sets the kit's via resistances before extraction, where the
# stages' databases carry the platform's (setRC.tcl, 2 ohms for Via1).
# OpenRCX of this release writes the same SPEF with either.
proc extract_nominal {spef} {
  global rcx_rules
  dict for {layer ohms} [kit_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}

# A corner's SPEF is the nominal one with its capacitance unit scaled, as
# sign-off writes it. Resistance stays nominal at every corner.
proc scale_spef {nominal spef factor} {
  set in [open $nominal]
  set out [open $spef.tmp w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $factor}] $unit"
      set scaled 1
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$scaled} {
    file delete $spef.tmp
    error "$nominal has no C_UNIT line"
  }
  file rename -force $spef.tmp $spef
}

# Parasitics of a written stage, extracted in a session of its own (flow/extract.tcl),
# because extraction changes the router's wires in the database. Returns the SPEF of
# each corner of the flow.
proc signoff_parasitics {stage} {
  global build corners
  set ::env(STAGE) $stage
  foreach corner $corners {
    unset -nocomplain ::env(SPEF_$corner)
  }
  exec $::env(OPENROAD) -exit -no_init $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
  set files {}
  foreach corner $corners {
    dict set files $corner $build/${stage}_$corner.spef
  }
  return $files
}

# endpoint slacks, one line each, in the form of sign-off's sta.tsv
proc write_endpoint_slacks {file} {
  set channel [open $file w]
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
      puts $channel [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] \
        [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name [$end pin]] \
        [get_full_name [get_property $end startpoint]]] \t]
    }
  }
  close $channel
}

# One mode at one corner, in a fresh session: sign-off's Liberty files, the
# corner's SPEF read before and after the mode's SDC, clocks propagated and
# every check that sign-off enables. The SDC is read without the flow's
# exceptions, so scan_en and test_mode keep the mode's values.
proc time_as_signoff {stage mode corner spef endpoints} {
  global build root
  foreach lib [signoff_liberty $corner] {
    read_liberty $lib
  }
  read_db $build/$stage.odb
  read_spef $spef
  set ::clock_tree_built 1
  set role [dict get {slow slow fast fast typ typical} $corner]
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER [lindex [dict get $::signoff_corners $corner] 0] \
      SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
  }
  read_constraints $root/constraints/aoa_$mode.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  # The port budgets of the SDC ask for clock arrivals, after which the timer
  # keeps each net's reduced model, so the SPEF is read again as at sign-off.
  read_spef $spef
  write_endpoint_slacks $endpoints
}

# Runs time_as_signoff in a session of its own and returns the worst and total
# negative slack of each side: {max {wns tns} min {wns tns}}.
proc signoff_slacks {stage mode corner spef} {
  global build
  set base $build/signoff_timing/${stage}_${mode}_$corner
  file mkdir [file dirname $base]
  file delete $base.tsv
  set channel [open $base.tcl w]
  puts $channel [format {source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/signoff_timing.tcl
if {[catch {%s} message]} {
  puts "Error: $message"
  exit 1
}} [list time_as_signoff $stage $mode $corner $spef $base.tsv]]
  close $channel
  if {[catch {exec $::env(OPENROAD) -exit -no_init $base.tcl > $base.log 2>@1}]} {
    error "sign-off timing of $stage, $mode mode at the $corner corner failed, see $base.log"
  }

  set slacks {}
  set channel [open $base.tsv]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind side role port slack
    if {![dict exists $slacks $side]} {
      dict set slacks $side [list $slack 0.0]
    }
    lassign [dict get $slacks $side] worst total
    dict set slacks $side [list [expr {min($worst, $slack)}] [expr {$total + min($slack, 0.0)}]]
  }
  close $channel
  if {![dict exists $slacks max] || ![dict exists $slacks min]} {
    error "no setup or hold endpoint in $base.tsv"
  }
  return $slacks
}

# Sign-off's view of a written stage in a summary, every mode at each corner
# of the flow, one line per check. Returns the worst setup and hold slack.
proc write_signoff_summary {channel stage spefs} {
  global signoff_modes
  set worst {max 1e9 min 1e9}
  foreach mode $signoff_modes {
    dict for {corner spef} $spefs {
      set slacks [signoff_slacks $stage $mode $corner $spef]
      foreach {check side} {setup max hold min} {
        lassign [dict get $slacks $side] wns tns
        puts $channel [format "sign-off %s %s %s: WNS %.3f ns, TNS %.3f ns" $check $mode $corner $wns $tns]
        dict set worst $side [expr {min([dict get $worst $side], $wns)}]
      }
    }
  }
  return [list [dict get $worst max] [dict get $worst min]]
}
