# Parasitics of the final aoa_top, extracted once as sign-off extracts them
source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads
read_db $::env(LAYOUT_ODB)

# Sign-off takes the kit's OpenRCX rules of its LibreLane set-up, not the
# platform's, and gives each cut layer its own resistance per cut. The values
# are sign-off's, in ohms, and need changing only if sign-off changes them.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {name ohms} $cut_resistance {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "spef: no cut layer $name in the technology"
  }
  $layer setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set raw $::env(VIEWS_WORK)/nominal.spef
write_spef $raw

# corners
# The rules are nominal. Like sign-off, we scale every capacitance by the
# SPEF's capacitance unit, 1.12 pF at the slow corner and 0.88 pF at the fast
# one, and leave resistances as extracted.
foreach {corner scale} [list $::env(SLOW) 1.12 $::env(FAST) 0.88] {
  set in [open $raw]
  set out [open $::env(VIEWS_BUILD)/$::env(TOP)_$corner.spef.tmp w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        error "spef: unexpected unit line '$line' in $raw"
      }
      puts $out "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $out $line
  }
  if {!$found} {
    error "spef: no *C_UNIT line in $raw"
  }
  fcopy $in $out
  close $in
  close $out
  file rename -force $::env(VIEWS_BUILD)/$::env(TOP)_$corner.spef.tmp $::env(VIEWS_BUILD)/$::env(TOP)_$corner.spef
}
