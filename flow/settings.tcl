# Flow settings of aoa_top, by stage

# kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}
set corners {slow fast}
# The standard cells are read from the platform's folder, as at sign-off. The
# kit's own revision gives every input pin a capacitance range, which cost
# the fit loop 0.19 ns of setup slack against sign-off (run r08-d).
# Releases 1.2 and 1.3 read the platform's revision 0.1.3. The timing ECO of
# release 1.4 (kit_liberty) sets STDCELL_LIB_DIR to the kit's own folder of
# revision 0.1.4 in every target of its own, for the flow, views and checks.
if {[info exists ::env(STDCELL_LIB_DIR)] && $::env(STDCELL_LIB_DIR) ne ""} {
  set cell_lib_dir $::env(STDCELL_LIB_DIR)
} else {
  set cell_lib_dir $platform_dir/lib
}
set cell_lib(slow) $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ) $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
foreach corner {slow fast typ} {
  if {![file exists $cell_lib($corner)]} {
    error "settings: no standard-cell Liberty $cell_lib($corner)"
  }
}
foreach corner $corners {
  set macro_libs($corner) {}
}
foreach master $macro_masters {
  lappend macro_libs(slow) $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend macro_libs(fast) $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set site CoreSite
set row_height 3.78
set site_width 0.48

# cells kept out of mapping and repair
# The clock gates are instantiated sg13g2_slgcp_1 cells, so they stay in the
# netlist although the cell is barred from mapping. Flops map to
# sg13g2_dfrbp_1 alone, whose scan twin is sg13g2_sdfrbp_1.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_flops {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}

# run
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# synthesis
set top aoa_top
# ABC's delay target is the clk_dsp period less clock-to-output (0.35 ns),
# setup (0.55 ns) and uncertainty (0.22 ns), over the late derate of 1.05,
# less about 15% for wires: (7.27 - 1.12) / 1.05 x 0.85 = 5.0 ns.
set abc_delay_ps 5000
set abc_driver sg13g2_buf_4
set abc_load_ff 15

# scan
set flop_master sg13g2_dfrbp_1
set scan_flop_master sg13g2_sdfrbp_1

# floorplan
# The outline is frozen with the RTL (commit 3149191): the core of 53% at
# 1.5:1 that the first full pass derived, die 1,865.28 x 1,258.74 um.
set target_utilization 0.53
set aspect_ratio 1.5
set core_width 1845.12
set core_height 1236.06
set core_margin 10.0
set macro_halo 10.0
set strip_channel 10.0
set corridor_height 300.0
set stage_width 150.0
set corridor_density 50
# Registers and hold delay cells of an SRAM pin stand in this band in front
# of the halo, which no other macro, halo or blockage may reach.
set pin_edge_depth 30.0
# Every SRAM signal pin must have its driver or receiver within
# sram_pin_distance (derived in the floorplan document from the slew limit
# and the heaviest pin). A pin whose cell stands farther than
# sram_pin_buffer_distance after global placement gets a buffer of its own
# in front of it.
set sram_pin_distance 260.0
set sram_pin_buffer_distance 150.0
set sram_input_buffer sg13g2_buf_2
set sram_output_buffer sg13g2_buf_4

# macros, found by master and instance name
# name pattern, master, place, orientation
# The angle store pair stands at the east end south of the bus corridor,
# flush with the east edge: u_state1 in the south-east corner, u_state0 with
# its back one halo below the corridor, pin edges facing across a channel.
set macros {
  u_filter_bank.u_hist0.u_sram    RM_IHPSG13_2P_256x32_c2_bm_bist north R0
  u_band_ring.u_ring_even.u_sram  RM_IHPSG13_2P_256x32_c2_bm_bist north R0
  u_filter_bank.u_hist1.u_sram    RM_IHPSG13_2P_256x32_c2_bm_bist south MX
  u_band_ring.u_ring_odd.u_sram   RM_IHPSG13_2P_256x32_c2_bm_bist south MX
  u_angle_store.u_state1.u_sram   RM_IHPSG13_1P_256x32_c2_bm_bist corner MX
  u_angle_store.u_state0.u_sram   RM_IHPSG13_1P_256x32_c2_bm_bist facing R0
}

# bus stage registers, by instance name
set bus_stage_first {u_bus_pipe.stage_* u_bus_pipe.u_cg_first.*}
set bus_stage_second {u_bus_pipe.bus_out_* u_bus_pipe.u_cg_second.*}

# pins: interface, side, layers, port patterns
set pin_groups {
  stave    west  {Metal3}        {stave_*}
  bus_in   west  {Metal3 Metal5} {bus_in_*}
  angle    east  {Metal3}        {angle_*}
  bus_out  east  {Metal3 Metal5} {bus_out_*}
  clock    north {Metal4}        {clk_dsp}
  control  north {Metal2 Metal4} {clk_cfg rst_* scan_* test_mode cfg_*}
}
set pin_length 0.8
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set min_signal_layer Metal2
set max_signal_layer Metal5

# power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_width 2.2
set macro_strap_pitch 25.2
set macro_strap_offset 5.0

# placement
set place_density 0.70
set timing_driven 1
set fit_estimate {u_fit_loop.est_loop*}

# scan chains
# Chains 0 to 6 share the clk_dsp flops, chain 7 takes the clk_cfg ones. The
# chains follow a serpentine over columns of the core, east to west.
set scan_chains {clk_dsp 7 clk_cfg 1}
set scan_column_width 26.0
set scan_port_buffer sg13g2_buf_2
# the buffer at every other port that switches
set port_buffer sg13g2_buf_2
set sync_first_stages {*.sync_first* *.reset_first_reg}

# clock tree
# Clock wires are estimated as the average of Metal3 and Metal4, where the
# router puts the tree. With the platform's clock RC the tree stage read
# clk_dsp's insertion delay 0.23 ns and the SRAM pins' up to 0.5 ns longer
# than the routed and extracted tree (run r08-c), so the SRAM clock lead
# grew from 1.0 to 1.2 ns after routing.
set clock_wire_layers {Metal3 Metal4}
set cts_buffers {sg13g2_buf_4}
set cts_root_buffer sg13g2_buf_4
set cts_tree_buffer sg13g2_buf_4
set cts_sink_buffer sg13g2_buf_4
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_buffer_distance 200
# Tree buffers that drive register clock pins alone are swapped for this
# cell after the tree is built. The tree builder puts its root buffer there
# as well as at the head of every tree, where a cell this small slows the
# whole tree.
set clock_leaf_buffer sg13g2_buf_2
set sram_clock_pins {A_CLK B_CLK}
set sram_clock_buffer sg13g2_buf_8
set clock_split_buffer sg13g2_buf_4
set clock_delay_cell sg13g2_buf_1
set clock_delay_step 0.10
set sram_clock_lead 1.0
set sram_clock_lead_tolerance 0.15
# skew of each clock at the slow corner, max minus min register latency
set clock_skew_limit 0.25
# Setup is repaired with a margin, because detailed routing, the ECO's new
# wires and sign-off's own extraction moved single paths by 0.05 to 0.3 ns
# (runs r08-a and r08-b). Hold gets more margin after routing, where the
# extracted SRAM inputs came out 0.05 ns worse than the global route's estimate.
set setup_margin 0.15
set hold_margin 0.05
set route_hold_margin 0.08
# The ECO's repair session reads sign-off's Liberty and parasitics, and its
# setup slack was within 0.001 ns of sign-off's at every endpoint on run
# r08-d's final database (runs/timing-correlation.rst). Each round ends with
# a new extraction, so the margin only covers what rerouting the repaired
# nets moves before the next round sees it.
set eco_setup_margin 0.05
# Slew and load are repaired with a margin at global route, because the
# extracted wires after detailed routing load the SRAM inputs more.
set slew_margin 30
set cap_margin 20
# Setup repair stops after this many moves, because paths that miss by more
# than a few hundred picoseconds need the RTL changed, not buffers.
set setup_repair_iterations 1000
# rebuffer cells in series from this many on are removed after setup repair
set rebuffer_chain_length 4

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode {sg13g2_antennanp A}
set antenna_iterations 5
set antenna_ratio_margin 50
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 24
set rcx_rules $platform_dir/rcx_patterns.rules
