# Settings of a floorplan that breaks the rules

# Design
set top eq_lane
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist}

# Floorplan
set utilization 0.54
set utilization_tolerance 0.03
set sram_halo 3.78

# Pins
set pin_groups {
    job south {job_*}
    scan south {scan_in* scan_out*}
}

# Routing layers
set max_signal_layer Metal5

# Scan chains
set scan_chains 4
set scan_exclude {}
set scan_no_end {*stage1*}
