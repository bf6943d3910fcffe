# Top flow settings

# Design
set top izar_dem
set flow_sdc constraints/izar_dem/flow.sdc
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set block_views {{eq_lane build/izar_dem/lane/eq_lane_CORNER.lib build/izar_dem/lane/eq_lane.lef}}
set lane_master eq_lane

# Floorplan, an L of three equal quarters
set utilization 0.52
set utilization_tolerance 0.03
set die_quarter {1833.60 1833.30} ;# frozen at RTL freeze, from the synthesized area (doc/spec.rst, Floorplan)
set core_space_x 3.84
set core_space_y 3.78
set site CoreSite
set row_height 3.78
set site_width 0.48

# Lanes, two side by side in each arm
set lane_gap 19.20
set lane_edge_space 15.12
set north_lanes {u_lane0 u_lane1}
set east_lanes {u_lane2 u_lane3}

# SRAMs: a bank strip in each arm, two mirrored bank pairs and the buffer pair in the corner quarter
set bank RM_IHPSG13_1P_1024x64_c2_bm_bist
set burst_buffer RM_IHPSG13_2P_512x32_c2_bm_bist
set north_banks {u_bank0 u_bank1}
set corner_banks {u_bank2 u_bank3 u_bank4 u_bank5}
set east_banks {u_bank6 u_bank7}
set bank_gap 60.48
set bank_channel 189.00
set north_bank_channel 94.50
set east_passage 75.00
set lane_channel 150.00
set buffer_channel 60.48
set buffer_mouth_width 100.80
set sram_halo 7.56
set row_min_width 20.0

# Pins, grouped by interface along their edges
set pin_pitch 1.92
set pin_group_gap 15.0
set notch_pin_inset 0.50
set pin_groups {
    samples west {fe0_* fe1_*}
    front_clock west {clk_fe rst_fe_n}
    decoder notch {dec_*}
    axi south {s_axi_* irq}
    clocks south {clk_core rst_core_n clk_axi rst_axi_n}
    tap south {tck trst_n tms tdi tdo tdo_en}
    scan south {scan_en scan_in* scan_out*}
}

# Routing layers, with room kept on Metal2 and Metal3 for pin access
set min_signal_layer Metal1
set max_signal_layer TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Power grid
set rail_width 0.44
set strap_width 3.2
set strap_pitch 50.0
set strap_offset 10.0
set mesh_width 8.0
set mesh_pitch 100.0
set mesh_offset 20.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set source_count 5

# Placement
set place_density 0.45 ;# near the cells' share of the free rows, so they spread without gaps over 150 um
set band_density 0.60
set scan_en_port scan_en
set lane_reset_pin rst_core_n
set lane_reset_buffer sg13g2_buf_16

# Placement bands for the lanes' link registers (names without escapes), along port edges and the west corridor
set north_port_registers {
    {^g_lane\[[01]\]\.u_soft_link\.}
}
set north_link_registers {
    {^u_sched\.g_carrier\[0\]\.u_carrier\.(job_|permit|release_in)}
    {^u_buf_rd0\.}
}
set east_port_registers {
    {^u_sched\.g_carrier\[1\]\.u_carrier\.(job_|permit|release_in)}
    {^u_buf_rd1\.}
    {^g_lane\[[23]\]\.u_soft_link\.}
}
# Placement bands for each bank's slice along its pin edge, at most this deep
set bank_slice_registers {
    {^WRAPPER\.}
    {^u_rmwINDEX\.}
    {^u_mbist\.g_bank\[INDEX\]\.}
}
set slice_depth 60.48
# Placement region at the buffer channel's mouth for the buffers' BIST engines
set buffer_bist_registers {
    {^u_mbist\.g_buf\[[01]\]\.}
}

# Scan chains
set scan_chains 8
set scan_exclude {u_tap.*}
set scan_no_end {*stage1*}
set scan_long_hop 190.0
set lockup_master sg13g2_dllrq_1
set lane_chains build/izar_dem/lane/scan_chains.txt

# Timing, every mode at the slow and fast corners from the clock tree on
set timing_modes {func shift capture bist tap}
set timing_corners {slow_1p08V_125C fast_1p32V_m40C}
set setup_margin 0.05
set hold_margin 0.03
set sram_hold_margin 0.10

# Clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_max_slew 0.20
set clock_balance {clk_axi clk_core}
set balance_buffer sg13g2_buf_4
set balance_tolerance 0.04

# Route, with less room kept on Metal2 and Metal3 than in placement: the top's cells fill a fifth of the rows, and its routes crowd in the channels between the macros, not at pins
set route_layer_adjustments {Metal2 0.30 Metal3 0.30 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_seed 0
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

# ECO
set eco_hold_margin 0.02
set eco_setup_margin 0.05 ;# ns of setup kept in hand, as the sign-off timer reads long wires slower
set eco_limit_margin 25 ;# percent of slew and load limits kept in hand, as the rerouted wires can add to them
set eco_rounds 5 ;# rounds of repair, reroute and extraction before the ECO gives up
set eco_slew_modes {func shift} ;# modes in which the open timer reads the routed slews
set eco_slew_buffer sg13g2_buf_4 ;# buffer that splits a net too slow at its loads
set eco_run_buffers sg13g2_buf_* ;# buffers that count in a run on a path that misses setup
set eco_run_length 4 ;# buffers in a row on such a path that are removed and built again as a tree, in the first round only
set eco_run_keep {clkbuf* clkload* input* output* lane_reset*} ;# buffers never taken as part of a run
set scan_enable_case {func 0 shift 1 capture 0 bist 0 tap 0}

# Finish
set finish_from eco
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
