# Layout settings for exu

# Design and inputs
set design exu
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/exu_synth.v"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
set thread_count 6

# Kit
# Take the technology and cell LEFs from the IHP platform of the OpenROAD flow
# scripts, which sign-off reads too. Its technology LEF names the generated
# vias differently from the kit's, and a DEF written with the kit's vias
# cannot be read there.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set slow_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend slow_libs $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set site CoreSite

# Floorplan
set site_width 0.48
set row_height 3.78
set utilization_target 0.47
set utilization_tolerance 0.03
set aspect_ratio 1.3
set core_margin 10.08
set keepout_size 250.0
set macro_halo 10.0
set channel_width 80.0
set axi_band_height 100.0
set channel_end_length 120.0
set mouth_depth 40.0
set mouth_margin 20.0

# The bank columns stand flush with the east and west die edges, so that the
# margins go to the canyons beside the IMEM stack. Each canyon is as wide as
# the nets that cross its south end need in vertical tracks, with a margin.
# The demand is the larger canyon's in the global route of the placement.
# The router keeps 14 of the 15 tracks of each 7.2 um gcell on Metal2 and
# Metal4 at the canyon adjustment of 0.05, 3.89 tracks a micron. A margin of
# 7.5% is what the die-area goal leaves (see the plan, Sizes).
set side_margin 0.0
set canyon_demand 244
set canyon_tracks_per_um 3.89
set canyon_margin 0.075
set canyon_width [expr {ceil($canyon_demand * (1 + $canyon_margin) / $canyon_tracks_per_um / $site_width) * $site_width}]

# Pins
# B0 keeps revision A2's pins, whose list is written from A2's abstract.
set pin_plan tests/cases/a2_pins.txt

# Power grid
set rail_width 0.44
set strap_top_width 2.4
set strap_top_pitch 100.8
set rail_via_columns 2
set crossbar_box {600.0 280.0 1000.0 560.0}
set strap_m5_width 0.8
set strap_m5_pitch 151.2
set strap_m5_offset [expr {20.5 * $row_height}]
set sram_strap_width 1.6
set sram_strap_pitch 30.0
set sram_strap_offset 5.0

# Routing
set min_signal_layer Metal2
set max_signal_layer Metal5
set top_supply_layer TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.35 Metal4 0.05 Metal5 0.15}
set canyon_adjustments {Metal2 0.05}
set gcell_size 7.2

# Widen each lane beside a bank column by one gcell column past its strap.
# The X column's inner edge leaves a partial gcell with four tracks beside
# bank 1, where the lower channel's nets that turn north crowded five.
set lane_extra_gcells 1

# Placement
set place_density 0.62
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Scan
set scan_chain_count 8
set ring_chain 7
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4}
set scan_enable_fanout 8
set sync_first_stage_patterns {*_sync.meta$* *_sync.meta??[0-9]* *.g_sync_assert.sample??0??* *.g_async_assert.stage??0??*}

# Tie-offs
# A tie cell serves at most eight constant pins, the kit's fanout limit,
# within 100 um of wire around them.
set tie_group_size 8
set tie_group_reach 100.0

# Spare cells
set spare_pitch 100.0
set spare_share 0.03
set spare_share_tolerance 0.005
set spare_min_units 4
set spare_min_coverage 0.5
set spare_gates {sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1}
set spare_diode sg13g2_antennanp
set spare_flop sg13g2_sdfrbpq_1
set spare_clock_gate sg13g2_slgcp_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_hot_spots {
  mac0 {g_mac??0??.u_slot.e3_acc??[0-9]???_DFF* g_mac??0??.u_slot.e3_acc??1[0-9]???_DFF* g_mac??0??.u_slot.e3_acc??2[0-3]???_DFF*} core_clk share
  mac1 {g_mac??1??.u_slot.e3_acc??[0-9]???_DFF* g_mac??1??.u_slot.e3_acc??1[0-9]???_DFF* g_mac??1??.u_slot.e3_acc??2[0-3]???_DFF*} core_clk share
  ring {u_ring.*} ring_clk share
  sat0 {sat_flag_q??0??*} core_clk 1
  sat1 {sat_flag_q??1??*} core_clk 1
  sat2 {sat_flag_q??2??*} core_clk 1
  sat3 {sat_flag_q??3??*} core_clk 1
}
