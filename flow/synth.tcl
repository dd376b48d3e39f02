# Synthesis of aoa_top for the slow corner
yosys -import
source $::env(FLOW_DIR)/settings.tcl
set out $::env(FLOW_BUILD)

# kit cells and macros as black boxes
read_liberty -lib $cell_lib(slow)
foreach lib $macro_libs(slow) {
  read_liberty -lib $lib
}

# elaboration
read_slang --top $top -G TAPS=$::env(TAPS) -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top
chformal -remove
delete t:\$print

# Unpacked arrays are read as memories and mapped to flops at once, so each
# element keeps its RTL name (product[0][27], not product[27] as a flat vector)
# and the comparison with the RTL can pair it. The unnamed case ROMs are left
# to synthesis.
yosys proc
memory_collect
memory_map t:\$mem_v2 c:\$* %d

# The instantiated clock gates must survive every optimization.
select -assert-min 1 t:sg13g2_slgcp_1
setattr -set keep 1 t:sg13g2_slgcp_1

# coarse and fine generic synthesis
# Booth multipliers and Kogge-Stone carry lookahead keep the arithmetic off ripple adders.
synth -top $top -flatten -booth -extra-map +/choices/kogge-stone.v

# stable register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*SR*
opt -purge

# flops, then logic for delay
set dont_use_args {}
foreach cell [concat $dont_use $dont_use_flops] {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load [expr {$abc_load_ff / 1000.0}]"
close $constr
abc -D $abc_delay_ps -liberty $cell_lib(slow) -constr $out/abc.constr {*}$dont_use_args

# netlist clean-up
# The keep marks on adder segments have served their purpose once ABC has run.
# Left on, constant-driven ones get buffers in an order that changes from run
# to run, and the placement with it.
setattr -unset keep w:*
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

# reports and netlist
set stat_args [list -liberty $cell_lib(slow)]
foreach lib $macro_libs(slow) {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.tmp
exec mv $out/synth.v.tmp $out/synth.v
