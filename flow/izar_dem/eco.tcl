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

# Count the ends and nets that miss: timing with every mode's case analysis, as sign-off times it,
# and limits with the scan enable free, so that its tree is checked too
proc misses {} {
    free_scan_enable 0
    set setup [sta::endpoint_violation_count max]
    set hold [sta::endpoint_violation_count min]
    if {$setup + $hold > 0} {
        report_checks -path_delay min_max -group_path_count 3 -format end
    }
    free_scan_enable 1
    set limits 0
    foreach kind {slew capacitance fanout} {
        incr limits [sta::max_${kind}_violation_count]
    }
    free_scan_enable 0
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

# Slews by the open timer on this extraction, in each mode of eco_slew_modes (eco_limits.tcl). Returns
# a dictionary from each input pin over (1 - margin) of its limit to {slew limit dx dy lx ly}, and sets
# ::clock_slews to the same for each register clock pin over the tree's bound.
proc open_timer_slews {name} {
    write_def $::build/eco/$name.def
    set scaled [scaled_spef $::build/eco/$name.spef slow_1p08V_125C]
    set found [dict create]
    set clock_found [dict create]
    foreach mode $::eco_slew_modes {
        set out $::build/eco/${name}_$mode.slews
        exec env ECO_DEF=$::build/eco/$name.def ECO_SPEF=$scaled ECO_MODE=$mode \
            ECO_MARGIN=$::eco_limit_margin ECO_CLOCK_SLEW=$::cts_max_slew ECO_OUT=$out \
            openroad -no_splash -no_init -threads $::env(THREADS) -exit flow/izar_dem/eco_limits.tcl \
            > $::build/eco/${name}_$mode.log 2>@1
        set file [open $::build/eco/${name}_$mode.log]
        set log [read $file]
        close $file
        if {![regexp {eco limits: (\S+ \d+ pins read.*)} $log -> summary]} {
            error "eco: the open timer's slew check of $name in $mode gave no summary"
        }
        if {![regexp {eco limits: (\S+ \d+ register clock pins read.*)} $log -> clock_summary]} {
            error "eco: the open timer's clock slew check of $name in $mode gave no summary"
        }
        puts "eco: open timer, $summary"
        puts "eco: open timer, $clock_summary"
        set file [open $out.clock]
        foreach line [split [read $file] "\n"] {
            if {[llength $line] == 7} {
                dict set clock_found [lindex $line 0] [lrange $line 1 end]
            }
        }
        close $file
        set file [open $out]
        foreach line [split [read $file] "\n"] {
            if {[llength $line] == 7} {
                dict set found [lindex $line 0] [lrange $line 1 end]
            }
        }
        close $file
    }
    set ::clock_slews $clock_found
    return $found
}

# Pins of the open timer's list that miss the limit itself
proc over_limit {slews} {
    set over 0
    dict for {pin values} $slews {
        if {[lindex $values 0] > [lindex $values 1]} {
            incr over
        }
    }
    return $over
}

# Split each net that the open timer finds too slow at some loads: a buffer halfway between the driver
# and those loads takes them, so that each part is routed and spreads the edge over half the length
proc split_slow_nets {slews} {
    set groups [dict create]
    dict for {pin values} $slews {
        lassign $values slew limit dx dy lx ly
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        dict lappend groups $net [list $pin $dx $dy $lx $ly]
    }
    set split 0
    dict for {net loads} $groups {
        set pins {}
        set x 0.0
        set y 0.0
        foreach load $loads {
            lassign $load pin dx dy lx ly
            lappend pins [get_pins $pin]
            set x [expr {$x + $lx}]
            set y [expr {$y + $ly}]
        }
        set n [llength $loads]
        set x [expr {($dx + $x / $n) / 2.0}]
        set y [expr {($dy + $y / $n) / 2.0}]
        insert_buffer -buffer_cell $::eco_slew_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name eco_slew -net_name eco_slew
        puts "eco: split $net before $n loads at [format {%.1f %.1f} $x $y]"
        incr split
    }
    return $split
}

# Split each clock net whose routed wire slows register clock pins past the tree's bound. The far
# half of those pins (beyond half the distance of the farthest from the driver) moves to a buffer at
# their centre, so that the long wire ends at one buffer input and the sinks at either end get short
# wires. Where the tree builder put a leaf's sinks on both sides of an SRAM, that takes the sinks
# beyond it off the leaf.
proc split_clock_nets {slews} {
    set groups [dict create]
    dict for {pin values} $slews {
        lassign $values slew limit dx dy lx ly
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        dict lappend groups $net [list $pin $dx $dy $lx $ly [expr {abs($lx - $dx) + abs($ly - $dy)}]]
    }
    set split 0
    dict for {net loads} $groups {
        set reach [expr {[tcl::mathfunc::max {*}[lmap load $loads { lindex $load 5 }]] / 2.0}]
        set pins {}
        set x 0.0
        set y 0.0
        foreach load $loads {
            lassign $load pin dx dy lx ly distance
            if {$distance > $reach} {
                lappend pins [get_pins $pin]
                set x [expr {$x + $lx}]
                set y [expr {$y + $ly}]
            }
        }
        set n [llength $pins]
        set x [expr {$x / $n}]
        set y [expr {$y / $n}]
        insert_buffer -buffer_cell $::eco_slew_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name eco_clock -net_name eco_clock
        puts "eco: split clock net $net before $n of its sinks at [format {%.1f %.1f} $x $y]"
        incr split
    }
    return $split
}

# Runs of buffers that repairs strung along a path that still misses setup. Each buffer fixed a
# slew or a load on its own, but a run of them is a slow, long chain (a broadcast net had ten in a
# row); removed, the net is buffered again as one tree. Returns the buffers removed.
proc remove_buffer_runs {} {
    set names {}
    foreach mode $::timing_modes {
        set_mode $mode
        foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
            set run {}
            set last ""
            foreach pin [[$path_end path] pins] {
                set iterm [sta::sta_to_db_pin $pin]
                set inst [expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}]
                if {$inst eq $last} {
                    continue
                }
                set last $inst
                if {$inst eq "NULL"} {
                    # a port ends a run
                    if {[llength $run] >= $::eco_run_length} {
                        lappend names {*}$run
                    }
                    set run {}
                    continue
                }
                # the path's clock network ends a run too: its buffers are the tree's
                set master [[$inst getMaster] getName]
                set net [$iterm getNet]
                if {[string match $::eco_run_buffers $master] && ![$inst isDoNotTouch]
                    && $net ne "NULL" && [$net getSigType] ne "CLOCK"
                    && ![matches_any [$inst getName] $::eco_run_keep]} {
                    lappend run [$inst getName]
                } else {
                    if {[llength $run] >= $::eco_run_length} {
                        lappend names {*}$run
                    }
                    set run {}
                }
            }
            if {[llength $run] >= $::eco_run_length} {
                lappend names {*}$run
            }
        }
    }
    set_mode [lindex $::timing_modes 0]
    set names [lsort -unique $names]
    if {[llength $names]} {
        remove_buffers {*}$names
        puts "eco: removed [llength $names] buffers in runs of $::eco_run_length or more on missing paths"
    }
    return [llength $names]
}

# The top's port buffers, which placement keeps from the repairs
proc port_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] && [regexp {^(input|output)[0-9]+$} [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Mend what misses on the routed database and route the changes. Limits are repaired with the scan
# enable free and $eco_limit_margin percent of each limit in hand, timing with every mode's case
# analysis.
proc mend_and_route {round slews} {
    global_route -start_incremental
    split_slow_nets $slews
    split_clock_nets $::clock_slews
    # Runs are taken apart in the first round only: later rounds mend what is left, and taking
    # runs apart again there traded one miss for others
    if {$round == 1} {
        remove_buffer_runs
    }
    free_scan_enable 1
    # The port buffers are kept from the repairs, which would otherwise take them out where they
    # lengthen a path, but a port buffer that drives its pin over a limit must be resized or
    # buffered: free them for the limit repair alone
    set kept [port_buffers]
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
    repair_design -slew_margin $::eco_limit_margin -cap_margin $::eco_limit_margin
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    free_scan_enable 0
    repair_timing -setup -setup_margin $::eco_setup_margin
    repair_timing -hold -hold_margin $::eco_hold_margin
    restore_scan_taps
    detailed_placement
    check_placement
    global_connect
    global_route -end_incremental
    detailed_route -or_seed $::route_seed -output_drc $::build/eco_drc_$round.rpt -verbose 1
    puts "route: [finish_route] markers or rings left"
    puts "route: [check_antennas] antenna violations"
}

# The rerouted wires can add load after a repair, so each round is checked again on its own
# extraction: by the router's timer against the sign-off limits, the scan enable free, and timing in
# every mode, and by the open timer for slews with the margin in hand. A round that leaves nothing
# to mend ends the loop; the stage fails if anything still misses the limits or timing after
# $eco_rounds rounds.
set round 0
set left [misses]
set slews [open_timer_slews route]
while {($left > 0 || [dict size $slews] > 0 || [dict size $clock_slews] > 0) && $round < $eco_rounds} {
    incr round
    puts "eco: round $round of at most $eco_rounds, $left misses, [dict size $slews] slews over the margin,\
        [dict size $clock_slews] clock pins over the tree's bound"
    mend_and_route $round $slews
    read_extraction eco$round
    set left [misses]
    set slews [open_timer_slews eco$round]
}
set over [over_limit $slews]
if {$left > 0 || $over > 0 || [dict size $clock_slews] > 0} {
    error "eco: $left misses, $over slews over their limit and [dict size $clock_slews] clock pins over the\
        tree's bound left after $round rounds"
}
puts "eco: clean after $round rounds, [dict size $slews] slews left within the margin but over [expr {100 - $eco_limit_margin}]% of their limit"

report_scenes eco
report_area eco
check_backend_rules eco

save_stage eco
