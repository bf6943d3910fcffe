# Timing ECO on the routed top

source flow/izar_dem/backend.tcl
open_scenes route
file mkdir $build/eco

# Time the routed wires as sign-off does: extracted, with the capacitance of the slow and fast rules
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build/eco/$name.spef
    foreach corner $::timing_corners {
        set scaled [scaled_spef $::build/eco/$name.spef $corner]
        foreach mode $::timing_modes {
            read_spef -corner ${mode}_$corner $scaled
        }
    }
}

# Count the ends and nets that miss
proc misses {} {
    set setup [sta::endpoint_violation_count max]
    set hold [sta::endpoint_violation_count min]
    set limits 0
    foreach kind {slew capacitance fanout} {
        incr limits [sta::max_${kind}_violation_count]
    }
    puts "eco: $setup setup, $hold hold and $limits limit misses"
    return [expr {$setup + $hold + $limits}]
}

# Free the scan enable from its case analysis, or put it back. It is held in every mode, so the
# timer sees no slew on its tree, and the repairs would leave the routed tree unchecked.
proc free_scan_enable {free} {
    foreach {mode value} $::scan_enable_case {
        set_mode $mode
        if {$free} {
            unset_case_analysis [get_ports $::scan_en_port]
        } else {
            set_case_analysis $value [get_ports $::scan_en_port]
        }
    }
    set_mode [lindex $::timing_modes 0]
}

read_extraction route
report_scenes eco_start

# Mend what misses on the routed database, then route the changes. Limits are repaired with the
# scan enable free, timing with every mode's case analysis.
free_scan_enable 1
if {[misses]} {
    global_route -start_incremental
    repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
    free_scan_enable 0
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $eco_hold_margin
    restore_scan_taps
    detailed_placement
    check_placement
    global_connect
    global_route -end_incremental
    detailed_route -or_seed $route_seed -output_drc $build/eco_drc.rpt -verbose 1
    puts "route: [finish_route] markers or rings left"
    puts "route: [check_antennas] antenna violations"
    read_extraction eco
    free_scan_enable 1
    misses
    free_scan_enable 0
} else {
    free_scan_enable 0
    puts "eco: nothing to mend"
}

report_scenes eco
report_area eco
check_backend_rules eco

save_stage eco
