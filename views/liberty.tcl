# Liberty timing model of aoa_top in one mode at one corner
source $::env(FLOW_DIR)/settings.tcl
set_thread_count $threads
set mode $::env(MODE)
set corner $::env(CORNER)
set role [lindex [split $corner _] 0]

# One corner in the session: with both loaded, write_timing_model gives
# every view the slow corner's clock-to-output.
read_liberty $cell_lib($role)
foreach lib $macro_libs($role) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(SPEF)

# The constraints are the mode's without set_driving_cell, because the model
# would count the clock port's driver into every arc. Note that
# write_timing_model sets the SDC's derates aside while it times the block, so
# the model carries no OCV however the derates are given.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

write_timing_model -library_name $::env(TOP)_${mode}_$corner -cell_name $::env(TOP) $::env(LIBERTY).tmp

# Finishing touches
# The model lists the supply ports as plain inputs and gives the summed cell
# area without its semicolon. The supplies become pg_pins on the library's
# nominal voltage, and the area becomes the outline's, as for any hard macro.
set in [open $::env(LIBERTY).tmp]
set text [read $in]
close $in
set block [ord::get_db_block]
set die [$block getDieArea]
set area [format %.4f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
if {[regsub {\n    area : [0-9.]+ *\n} $text "\n    area : $area;\n" text] != 1} {
  error "liberty: no area line in the model"
}
if {![regexp {\n  nom_voltage +: ([0-9.]+);\n} $text -> voltage]} {
  error "liberty: no nominal voltage in the model"
}
set maps {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER { set level $voltage; set type primary_power }
    GROUND { set level 0.0; set type primary_ground }
    default { continue }
  }
  append maps "  voltage_map ($name, $level);\n"
  set pg "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }\n"
  set pattern "    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : 0.0000;\n    \\}\n"
  if {[regsub $pattern $text $pg text] != 1} {
    error "liberty: supply port $name is not a plain input of the model"
  }
}
if {![string length $maps]} {
  error "liberty: the layout has no supply port"
}
regsub {\n  nom_voltage +: [0-9.]+;\n} $text "&$maps" text

# The first line names the generator, as for every generated file.
set title [dict get {func "functional mode" shift "scan shift mode"} $mode]
set out [open $::env(LIBERTY).tmp w]
puts $out "/* $::env(TOP), $title, $corner: written by views/liberty.tcl with write_timing_model from the final layout */"
# A model timed with another standard-cell Liberty than the platform's (the
# kit's own revision, for release 1.4) names it and its revision on a second
# line; the models of releases 1.2 and 1.3 stay as they were.
if {$cell_lib_dir ne "$platform_dir/lib"} {
  if {![regexp {revision : "\$Revision: ([^ ]+) \$"} [read [set lib [open $cell_lib($role)]]] -> revision]} {
    error "liberty: no revision in $cell_lib($role)"
  }
  close $lib
  set folder [string map [list $::env(PDK_ROOT)/ {$PDK_ROOT/} $::env(FLOW_HOME)/ {$FLOW_HOME/}] [file dirname $cell_lib($role)]]
  puts $out "/* standard cells timed with [file tail $cell_lib($role)] of $folder, revision $revision */"
}
puts -nonewline $out $text
close $out
file rename -force $::env(LIBERTY).tmp $::env(LIBERTY)
