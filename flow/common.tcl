# Shared stage setup

# Level and folders
set level $::env(LEVEL)
set build build/$level
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

# Kit views, read where they lie
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow_1p08V_125C"}]

# Find a macro's view in the SRAM library first, then in the platform. The platform's copies of the
# 256x64 and 1024x64 Liberty limit A_DOUT to 6.4e-14 pF, which no cell meets; the kit's own copies
# give 0.064 pF and are otherwise the same.
proc macro_view {name kind corner} {
    foreach folder [list $::sram_views $::platform] {
        if {$kind eq "lef"} {
            set found [glob -nocomplain $folder/lef/$name.lef]
        } else {
            set found [glob -nocomplain $folder/lib/${name}_[string map {m40C m*C} $corner].lib]
        }
        if {[llength $found]} {
            return [lindex $found 0]
        }
    }
    error "no $kind view of $name for $corner"
}

# Instances whose master matches a pattern
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Whether a name matches one of the patterns
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Liberty of the corner, cells first
proc read_corner_libraries {corner} {
    read_liberty $::platform/lib/sg13g2_stdcell_$corner.lib
    foreach name $::macros {
        read_liberty [macro_view $name lib $corner]
    }
    foreach view $::block_views {
        read_liberty [string map [list CORNER $corner] [lindex $view 1]]
    }
}

# Wire models: the platform's layer values for estimates, and each cut's resistance from the
# technology LEF for extraction. The platform sets the cuts about ten times lower than the LEF,
# which sign-off's extraction uses, so that long routed nets with many vias read faster than they
# are (a 4.3 mm net read 1.05 ns of slew here against 2.96 ns at sign-off).
proc set_wire_models {} {
    source $::platform/setRC.tcl
    set file [open $::tech_lef]
    set layer ""
    set cut 0
    set tech [ord::get_db_tech]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
        } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
            set layer ""
            set cut 0
        }
    }
    close $file
}

# Open the database of a stage with timing
proc open_stage {stage} {
    read_corner_libraries $::corner
    read_db $::build/$stage.odb
    read_sdc $::flow_sdc
    set_wire_models
}

# Save a stage's database
proc save_stage {stage} {
    write_db $::build/$stage.odb
    puts "saved $::build/$stage.odb"
}

# Stop on what the flow must not pass: an unconstrained endpoint, a macro turned a quarter or left
# loose, or a cell pin off its supply
proc check_flow_rules {stage} {
    with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
    if {[string match "*unconstrained endpoint*" $unconstrained]} {
        puts $unconstrained
        error "$stage: unconstrained endpoints"
    }
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            if {[$inst getOrient] ni {R0 MX MY R180}} {
                lappend faults "[$inst getName] is turned [$inst getOrient]"
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
                lappend faults "[$inst getName] is [$inst getPlacementStatus]"
            }
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] "\n"]
        error "$stage: [llength $faults] macro or supply faults"
    }
    puts "check: $stage has no unconstrained endpoint, loose or turned macro, or pin off its supply"
}

# Timing summary of the flow's mode
proc report_stage_timing {stage} {
    estimate_parasitics -placement
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    puts [format "timing: %s wns %.3f ns, tns %.3f ns" $stage $wns $tns]
    report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -format full_clock_expanded > $::build/$stage.paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/$stage.electrical.rpt
    set out [open $::build/$stage.timing w]
    puts $out [format "wns %.4f\ntns %.4f" $wns $tns]
    close $out
}
