# Picture of the kit-Liberty ECO's final layout with its added, resized and
# moved cells marked (the stave-enable ECO's picture script, given this
# ECO's list of changed cells)
source $::env(FLOW_DIR)/settings.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

# every cell that a change table names and the final layout still holds
set names {}
foreach table [lsort [glob $reports/place_changes.tsv $reports/round*_changes.tsv]] {
  set channel [open $table]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind name
    if {$kind ne "removed"} {
      dict set names $name 1
    }
  }
  close $channel
}
set channel [open $build/changed_cells.txt w]
puts $channel [join [lsort [dict keys $names]] \n]
close $channel

set env(DEF) $build/final.def
set env(LYT) $platform_dir/sg13g2.lyt
set env(LEFS) [concat $tech_lef $cell_lef $macro_lefs]
set env(MACROS) $macro_masters
set env(NEW_CELLS) $build/changed_cells.txt
set env(PNG) $build/reports/eco.tmp.png
exec $::env(KLAYOUT) -zz -r $::env(ROOT)/eco/stave_enable/image.py >@ stdout 2>@ stderr
file rename -force $build/reports/eco.tmp.png $build/reports/eco.png
