# Picture of the stave-enable ECO's final layout with its new cells marked
source $::env(FLOW_DIR)/settings.tcl
set build $::env(FLOW_BUILD)
set env(DEF) $build/final.def
set env(LYT) $platform_dir/sg13g2.lyt
set env(LEFS) [concat $tech_lef $cell_lef $macro_lefs]
set env(MACROS) $macro_masters
set env(NEW_CELLS) $build/new_cells.txt
set env(PNG) $build/reports/eco.tmp.png
exec $::env(KLAYOUT) -zz -r $::env(ECO_DIR)/image.py >@ stdout 2>@ stderr
file rename -force $build/reports/eco.tmp.png $build/reports/eco.png
