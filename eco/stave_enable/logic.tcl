# Maps the stave enable's added logic to kit cells for the slow corner, with
# the flow's synthesis settings
yosys -import
source $::env(FLOW_DIR)/settings.tcl
set out $::env(ECO_BUILD)

read_liberty -lib $cell_lib(slow)
read_verilog $::env(ECO_DIR)/logic.v
hierarchy -check -top eco_stave_enable_logic
synth -top eco_stave_enable_logic -flatten

set dont_use_args {}
foreach cell [concat $dont_use $dont_use_flops] {
  lappend dont_use_args -dont_use $cell
}
set constr [open $out/logic_abc.constr w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load [expr {$abc_load_ff / 1000.0}]"
close $constr
abc -D $abc_delay_ps -liberty $cell_lib(slow) -constr $out/logic_abc.constr {*}$dont_use_args
setundef -zero
splitnets -ports
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped
tee -o $out/logic_stat.txt stat -liberty $cell_lib(slow)
write_verilog -noattr -noexpr -nohex -nodec $out/logic.v.tmp
exec mv $out/logic.v.tmp $out/logic.v
