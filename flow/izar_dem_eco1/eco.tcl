# Window lock ECO on the routed top of release 1.1

source flow/izar_dem/backend.tcl

# Time the patched top with the released constraints, which it keeps
set level $released_level
open_scenes start
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/eco

# Record every released instance with its place, and take out the fill
set released [dict create]
set fill 0
foreach inst [$block getInsts] {
    if {[matches_any [$inst getName] $eco1_fill_patterns]} {
        odb::dbInst_destroy $inst
        incr fill
        continue
    }
    dict set released [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
        [$inst isDoNotTouch]]
}
puts "eco: [dict size $released] released instances recorded, $fill fill cells taken out"

# Names as the database holds them, with the brackets of a bus bit escaped as the released names are
proc db_name {name} {
    set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# Edits of the generated plan
proc eco_net {name {type SIGNAL}} {
    if {[$::block findNet [db_name $name]] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create $::block [db_name $name]]
    $net setSigType $type
}

proc eco_clock_net {name} {
    [find_net $name] setSigType CLOCK
}

proc eco_cell {name master x y} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell [db_name $name]]
    set units [$::block getDefUnits]
    $inst setLocation [expr {round(($x - [$cell getWidth] / 2.0 / $units) * $units)}] \
        [expr {round(($y - [$cell getHeight] / 2.0 / $units) * $units)}]
    $inst setPlacementStatus PLACED
    lappend ::eco_cells [db_name $name]
}

proc eco_connect {inst pin net} {
    set iterm [[find_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [find_net $net]
}

# Apply the plan between the incremental global route's start and end, with every released
# instance locked, so that the legalizer moves the new cells alone
set eco_cells {}
foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental
source $build/edits.tcl
detailed_placement
foreach name $eco_cells {
    if {[[find_inst $name] getPlacementStatus] ne "PLACED"} {
        error "eco: $name is not placed"
    }
}
global_connect
puts "eco: [llength $eco_cells] cells added, [llength $eco_touched_nets] nets touched"

# Route the touched nets again from scratch
foreach name $eco_touched_nets {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -or_seed $route_seed -output_drc $build/eco_drc_0.rpt -verbose 1
puts "route: [finish_route] markers or rings left"

# Time the routed wires as sign-off does: extracted, with the slow and fast rules' capacitance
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

# Free the scan enable from its case analysis, or put it back, so that its tree is checked too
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

# Count the ends and nets that miss, anywhere in the block
proc misses {} {
    free_scan_enable 0
    set setup [sta::endpoint_violation_count max]
    set hold [sta::endpoint_violation_count min]
    if {$setup + $hold > 0} {
        report_checks -path_delay min_max -group_path_count 5 -format end
    }
    free_scan_enable 1
    set limits 0
    foreach kind {slew capacitance fanout} {
        incr limits [sta::max_${kind}_violation_count]
    }
    if {$limits > 0} {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    free_scan_enable 0
    puts "eco: $setup setup, $hold hold and $limits limit misses"
    return [expr {$setup + $hold + $limits}]
}

# Slews of the routed nets by the open timer, as the released ECO reads them: the pins over their
# limit with the margin in hand, and register clock pins over the tree's bound
proc open_timer_misses {name} {
    write_def $::build/eco/$name.def
    set scaled [scaled_spef $::build/eco/$name.spef slow_1p08V_125C]
    set over 0
    foreach mode $::eco_slew_modes {
        set out $::build/eco/${name}_$mode.slews
        exec env LEVEL=$::released_level ECO_DEF=$::build/eco/$name.def ECO_SPEF=$scaled ECO_MODE=$mode \
            ECO_MARGIN=0 ECO_CLOCK_SLEW=$::cts_max_slew ECO_OUT=$out \
            openroad -no_splash -no_init -threads $::env(THREADS) -exit flow/izar_dem/eco_limits.tcl \
            > $::build/eco/${name}_$mode.log 2>@1
        set file [open $::build/eco/${name}_$mode.log]
        set log [read $file]
        close $file
        if {![regexp {eco limits: (\S+ \d+ pins read.*)} $log -> summary]
            || ![regexp {eco limits: (\S+ \d+ register clock pins read.*)} $log -> clock_summary]} {
            error "eco: the open timer's slew check of $name in $mode gave no summary"
        }
        puts "eco: open timer, $summary"
        puts "eco: open timer, $clock_summary"
        foreach file [list $out $out.clock] {
            set handle [open $file]
            foreach line [split [read $handle] "\n"] {
                if {[llength $line] == 7} {
                    puts "eco: open timer, $mode: $line"
                    incr over
                }
            }
            close $handle
        }
    }
    return $over
}

# Repairs touch only the new cells and the touched nets: every released instance and every other
# net is kept as it is
proc keep_released {keep} {
    dict for {name values} $::released {
        [find_inst $name] setDoNotTouch [expr {$keep ? 1 : [lindex $values 4]}]
    }
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        $net setDoNotTouch [expr {$keep && [lsearch -exact -sorted $::eco_touched_sorted [$net getName]] < 0}]
    }
}

set round 0
read_extraction eco0
report_scenes eco1_start
set left [misses]
set over [open_timer_misses eco0]
while {($left > 0 || $over > 0) && $round < $eco1_rounds} {
    incr round
    puts "eco: round $round of at most $eco1_rounds, $left misses, $over open-timer slews"

    # Nets of the new cells, repair buffers of earlier rounds included, are touched nets too
    set eco_touched_sorted $eco_touched_nets
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend eco_touched_sorted [[$iterm getNet] getName]
            }
        }
    }
    set eco_touched_sorted [lsort -unique $eco_touched_sorted]
    keep_released 1
    global_route -start_incremental
    free_scan_enable 1
    repair_design -slew_margin $eco1_limit_margin -cap_margin $eco1_limit_margin
    free_scan_enable 0
    repair_timing -setup -setup_margin $eco1_setup_margin
    repair_timing -hold -hold_margin $eco1_hold_margin
    restore_scan_taps
    set eco_cells [lmap inst [$block getInsts] {
        expr {[dict exists $released [$inst getName]] ? [continue] : [$inst getName]}
    }]
    foreach name $eco_cells {
        set inst [find_inst $name]
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    global_connect
    keep_released 0
    global_route -end_incremental
    detailed_route -or_seed $route_seed -output_drc $build/eco_drc_$round.rpt -verbose 1
    puts "route: [finish_route] markers or rings left"
    read_extraction eco$round
    set left [misses]
    set over [open_timer_misses eco$round]
}
if {$left > 0 || $over > 0} {
    error "eco: $left misses and $over open-timer slews left after $round rounds"
}
puts "eco: clean after $round rounds"
puts "route: [check_antennas] antenna violations"

# No released instance may move, turn or go
set moved {}
dict for {name values} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend moved "$name removed"
        continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $values 0 2]} {
        lappend moved "$name moved"
    }
    $inst setPlacementStatus [lindex $values 3]
}
if {[llength $moved]} {
    puts [join [lrange $moved 0 19] "\n"]
    error "eco: [llength $moved] released instances moved or removed"
}
set added [expr {[llength [$block getInsts]] - [dict size $released]}]
puts "eco: no released instance moved or removed, $added instances added"

report_scenes eco
report_area eco
check_backend_rules eco
save_stage eco
