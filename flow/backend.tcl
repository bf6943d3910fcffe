# Back-end stage setup

source flow/common.tcl

# Cell and macro Liberty of one corner
proc corner_libraries {corner} {
    set files [list $::platform/lib/sg13g2_stdcell_$corner.lib]
    foreach name $::macros {
        lappend files [macro_view $name lib $corner]
    }
    return $files
}

# Open a stage's database timed in every mode at every timing corner. Behind the tree the clocks
# are propagated and the port budgets count from the registers' mean clock arrival.
proc open_scenes {stage {tree_built 1}} {
    set ::clock_tree_built $tree_built
    foreach corner $::timing_corners {
        foreach file [corner_libraries $corner] {
            read_liberty $file
        }
    }
    read_db $::build/$stage.odb
    set_wire_models

    # Keep the logic as synthesized, so that the routed netlist stays provable against the RTL
    set_opt_config -keep_logic 1
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
    foreach mode $::timing_modes {
        read_sdc -mode $mode constraints/$::level/$mode.sdc
        foreach corner $::timing_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
        set_mode $mode
        if {$tree_built} {
            set_propagated_clock [all_clocks]
        }

        # Ask more hold at the SRAM pins, whose extracted wires read slower than the estimate
        set sram_clocks {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                foreach iterm [$inst getITerms] {
                    if {[string match *CLK [[$iterm getMTerm] getName]]} {
                        lappend sram_clocks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                    }
                }
            }
        }
        if {![llength $sram_clocks]} {
            error "no SRAM clock pin found for the hold margin"
        }
        set_clock_uncertainty -hold [expr {0.05 + $::sram_hold_margin}] $sram_clocks
    }
    set_mode [lindex $::timing_modes 0]
}

# Worst setup and hold slack of each scene, into the log and the stage's timing file
proc report_scenes {stage} {
    set out [open $::build/$stage.timing w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        set setup [worst_slack -max -scene $name]
        set hold [worst_slack -min -scene $name]
        puts [format "timing: %s %s setup %.3f ns, hold %.3f ns" $stage $name $setup $hold]
        puts $out [format "%s setup %.4f hold %.4f" $name $setup $hold]
    }
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set whs [worst_slack -min]
    puts [format "timing: %s wns %.3f ns, tns %.3f ns, hold %.3f ns" $stage $wns $tns $whs]
    puts $out [format "wns %.4f\ntns %.4f\nwhs %.4f" $wns $tns $whs]
    close $out
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -format full_clock_expanded > $::build/$stage.paths.rpt
    report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -format full_clock_expanded > $::build/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/$stage.electrical.rpt
}

# Cell area and the share of the hold buffers, which repair names hold*
proc report_area {stage} {
    set total 0.0
    set hold 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        set total [expr {$total + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold [expr {$hold + $area}]
            incr count
        }
    }
    puts [format "area: %s cells %.0f um2, %d hold buffers %.0f um2 (%.2f%%)" $stage $total $count $hold [expr {100.0 * $hold / $total}]]
}

# Stop on an unconstrained endpoint, a turned or loose macro or a cell pin off its supply. Behind
# the tree an input port that drives nothing (synthesis found it unused) lists as an endpoint once
# its delay counts from a register's clock pin: those are named, not counted.
proc check_backend_rules {stage} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set unused {}
    set unconstrained {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
            lappend unused $name
        } else {
            lappend unconstrained $name
        }
    }
    if {[llength $unused]} {
        puts "check: $stage inputs that drive nothing: [join $unused { }]"
    }
    if {[llength $unconstrained]} {
        puts $text
        error "$stage: [llength $unconstrained] unconstrained endpoints"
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

# Copy of an extraction's SPEF with sign-off's capacitance at one corner, as the kit's rules are
# nominal only
proc scaled_spef {spef corner} {
    set file [open $spef]
    set nominal [read $file]
    close $file
    set scaled [file rootname $spef]_$corner.spef
    set file [open $scaled w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $::capacitance_scale $corner] PF"] $nominal]
    close $file
    return $scaled
}

# Put each scan input back behind its chain's previous flop through buffers alone. Repairs may hang
# a scan input on the far end of an inverter pair that carries the same signal, which the scan
# description does not allow. Returns the count of scan inputs moved.
proc restore_scan_taps {} {
    set block [ord::get_db_block]
    set file [open $::build/scan_chains.txt]
    set previous ""
    set moved 0
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain } $line]} {
            set previous ""
            continue
        }
        if {![regexp {^\s+(\S+)\s} $line -> name]} {
            continue
        }
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst eq "NULL"} {
            error "scan: $name of the chain description is not in the layout"
        }
        if {$previous ne ""} {
            set source [[$previous findITerm Q] getNet]
            set pin [$inst findITerm SCD]
            while {[$pin getNet] ne $source} {
                set driver [[$pin getNet] getFirstOutput]
                if {$driver eq "NULL"} {
                    error "scan: [$inst getName] has an undriven scan input"
                }
                set master [[[$driver getInst] getMaster] getName]
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                    set pin [[$driver getInst] findITerm A]
                    continue
                }
                if {![string match sg13g2_inv_* $master]} {
                    error "scan: [$inst getName] shifts from [[$driver getInst] getName] ($master)"
                }

                # Follow the inverters to the flop, and take that pin off them
                set hop $driver
                set inverters 0
                while {[$hop getInst] ne $previous} {
                    set master [[[$hop getInst] getMaster] getName]
                    if {[string match sg13g2_inv_* $master]} {
                        incr inverters
                    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
                        error "scan: [$inst getName] does not reach [$previous getName] through buffers and inverters"
                    }
                    set hop [[[[$hop getInst] findITerm A] getNet] getFirstOutput]
                    if {$hop eq "NULL"} {
                        error "scan: [$inst getName] does not reach [$previous getName]"
                    }
                }
                if {$inverters % 2} {
                    error "scan: [$inst getName] reaches [$previous getName] inverted"
                }
                $pin disconnect
                $pin connect $source
                incr moved
            }
        }
        set previous $inst
    }
    close $file
    puts "scan: $moved scan inputs put back behind their flop through buffers alone"
    return $moved
}
