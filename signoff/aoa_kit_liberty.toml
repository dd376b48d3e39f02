# Sign-off configuration of release 1.4 of aoa: release 1.3's layout timed
# and repaired under the kit's own standard-cell Liberty, revision 0.1.4.
# The design, bench and synthesis are release 1.3's patched copy; the layout
# is the timing ECO's (sizes, buffers and like-pin swaps only).
include = "signoff/aoa.limits.toml"
design = "$design"
patience = 4

# release 1.3's patched copy, the ECO's build folder, and its start,
# release 1.3 as make builds it
[vars]
design = "build/eco/stave_enable/src/design.json"
synth = "build/eco/stave_enable/flow"
flow = "build/eco/kit_liberty/flow"
start = "build/eco/stave_enable/flow"
stdcell = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"

[files]
synth = "$synth/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# The three corners as the kit's files name them, each with the kit's own
# standard-cell Liberty of revision 0.1.4 in place of the flow platform's
# 0.1.3; the SRAMs keep their kit Liberty.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$stdcell/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$stdcell/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$stdcell/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Only sizes, buffers, inverter pairs and swaps of like pins differ from
# release 1.3; registers keep their names.
[frozen]
start = "$start/final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "a timing ECO on the layout of release 1.3: resized cells and buffers in free sites, every other cell in place but those listed as moved in the run record"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/aoa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aoa_shift.sdc"]

# scan chains and their ports come with the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"

# Synthesis ties off flops whose next state is constant and keeps one flop of
# two with equal next states. The comparison with the RTL pairs neither kind
# when the constant is 1 or follows from a tied-off 1.
[[retimed]]
registers = ["u_filter_bank.read_coefficient[0][8]", "u_filter_bank.partial[0][38]", "u_filter_bank.partial[0][118]",
  "u_cross_lane.u_cordic.vector[17]", "u_cross_lane.u_cordic.vector[66]", "u_cross_lane.u_cordic.vector[122]",
  "u_cross_lane.u_cordic.vector[126]", "u_cross_lane.u_cordic.vector[130]", "u_cross_lane.u_cordic.vector[131]",
  "u_cross_lane.u_cordic.vector[180]", "u_cross_lane.u_cordic.vector[185]", "u_cross_lane.u_cordic.vector[240]",
  "u_cross_lane.u_cordic.vector[300]", "u_cross_lane.u_cordic.vector[360]", "u_cross_lane.u_cordic.vector[420]",
  "u_cross_lane.u_cordic.vector[480]", "u_cross_lane.u_cordic.vector[540]", "u_cross_lane.u_cordic.vector[600]",
  "u_cross_lane.u_cordic.vector[660]", "u_cross_lane.u_cordic.vector[720]", "u_cross_lane.u_cordic.vector[780]",
  "u_cross_lane.u_cordic.vector[840]"]
reason = "synthesis replaces these flops without reset by constants or merges them with an equal flop: coefficient bit 8 is 1 at every tap at TAPS = 8, coefficient nibble 2 (1, 5 or 7) keeps bits 18 and 19 of its partial products equal, and the arctangent constants fix the low angle bits of the CORDIC stages"

# asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous resets, released through aoa_reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.commit_req*", "u_cfg_regs.snapshot_req*", "u_band_table.commit_ack*", "u_perf_counters.snapshot_ack*", "u_band_table.table_valid*", "u_stave_in.stave_error*", "u_filter_bank.clear_done*"]
reason = "four-phase request and acknowledge, and status levels, each through a two-flop synchronizer"

# The staging table is one gated register per step (u_cfg_regs.g_step[*].value)
# and the stave enables (u_cfg_regs.stave_enable).
# FIT_STALLS is constant 0 (see the coverage exclusion), so synthesis keeps
# no snapshot register of it and that crossing does not exist.
[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.g_step*", "u_cfg_regs.stave_enable*", "u_perf_counters.snapshot_band_steps*"]
reason = "held data, captured under the synchronized request or acknowledge"

# coverage
[[coverage.exclude]]
module = "aoa_perf_counters"
text = ["if (fit_stall_held) begin"]
reason = "fit_stall is constant 0: a baseline that is ready under the issue rule, or part way through its steps, always issues a step in the same cycle, so no input raises FIT_STALLS"

# In shift mode test_mode bypasses the reset synchronizers, so the tester
# drives both resets straight to the flops.
[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and the tester holds both resets inactive"

# the ECO's hand-off views, held equal to the ones just built from its layout
[[rebuilt]]
committed = "handoff_kit_liberty/aoa_top.lef"
built = "build/eco/kit_liberty/views/aoa_top.lef"

[[rebuilt]]
committed = "handoff_kit_liberty/aoa_top_*.lib"
built = "build/eco/kit_liberty/views/aoa_top_*.lib"

[[rebuilt]]
committed = "handoff_kit_liberty/aoa_top_*.sdc"
built = "build/eco/kit_liberty/views/aoa_top_*.sdc"

[[rebuilt]]
committed = "handoff_kit_liberty/aoa_top_scan.txt"
built = "build/eco/kit_liberty/views/aoa_top_scan.txt"

[[rebuilt]]
committed = "handoff_kit_liberty/aoa_top_scan_order.tsv"
built = "build/eco/kit_liberty/views/aoa_top_scan_order.tsv"

# power at the typical corner of revision 0.1.4, at release 1.2's targets
[[goal]]
figure = "power_mw"
max = 80

[[goal]]
figure = "clock_power_mw"
max = 13.8
