# Lane flow settings

# Design
set top eq_lane
set flow_sdc constraints/eq_lane/func.sdc
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_views {}

# Floorplan
set utilization 0.54
set utilization_tolerance 0.03
set core_width 861.12
set core_height 1190.70 ;# frozen at RTL freeze, from the synthesized area (doc/spec.rst, Floorplan)
set core_space_x 3.84
set core_space_y 3.78
set site CoreSite
set row_height 3.78
set site_width 0.48

# SRAMs, a mirrored pair around one pin channel at the north edge
set sram_north RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_south RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_channel 52.92
set sram_halo 3.78
set sram_metal1_space 0.22

# Pins, grouped by interface along the south edge from west to east
set pin_layer Metal4
set pin_pitch 0.96
set pin_group_gap 12.0
set pin_groups {
    job south {job_*}
    sample south {smp_*}
    clock south {clk_core rst_core_n}
    test south {test_mode scan_en bist_en}
    soft south {soft_*}
    status south {stat_*}
    bist south {bist_done bist_fail bist_fail_mem bist_fail_addr*}
    scan south {scan_in* scan_out*}
}

# Routing layers, with room kept on Metal2 and Metal3 for pin access
set min_signal_layer Metal1
set max_signal_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.2
set strap_pitch 50.0
set strap_offset 10.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Placement
set place_density 0.62
set scan_en_port scan_en

# Scan chains
set scan_chains 4
set scan_exclude {}
set scan_no_end {*stage1*}
set scan_long_hop 60.0

# Timing, every mode at the slow and fast corners from the clock tree on
set timing_modes {func shift capture bist}
set timing_corners {slow_1p08V_125C fast_1p32V_m40C}
set setup_margin 0.10
set hold_margin 0.03
set sram_hold_margin 0.10

# Clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_max_slew 0.25

# Route
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_seed 0
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

# Finish
set finish_from eco
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ECO
set eco_hold_margin 0.02
