# Spare cells on a routed level

source flow/$::env(LEVEL)/settings.tcl
source $spare_backend

# Time the level with the released constraints, which it keeps
set level $released_level
open_scenes start
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]

# Record every released instance with its place, and take out the fill
set released [dict create]
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr fill
        continue
    }
    dict set released [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "spares: [dict size $released] released instances recorded, $fill fill cells taken out"

# Edits of the plan
proc spare_cell {name master x y pool} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "spares: no master $master"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "spares: $name exists already"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setLocation [expr {round(($x - [$cell getWidth] / 2.0 / $::units) * $::units)}] \
        [expr {round(($y - [$cell getHeight] / 2.0 / $::units) * $::units)}]
    $inst setPlacementStatus PLACED
    dict set ::spares $name [list $master $pool $x $y]
}

proc spare_tie {tie net args} {
    set pins $args
    if {[$::block findNet $net] ne "NULL"} {
        error "spares: net $net exists already"
    }
    set wire [odb::dbNet_create $::block $net]
    $wire setSigType SIGNAL
    [[$::block findInst $tie] getFirstOutput] connect $wire
    foreach pin $pins {
        lassign [split $pin /] name terminal
        set iterm [[$::block findInst $name] findITerm $terminal]
        if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
            error "spares: $pin is missing or connected already"
        }
        $iterm connect $wire
    }
    if {[llength $pins] > $::spare_tie_fanout} {
        error "spares: $tie drives [llength $pins] inputs"
    }
    lappend ::spare_nets $net
}

proc spare_strap {net layer x0 y0 x1 y1 via x y} {
    set wires [[$::block findNet $net] getSWires]
    set shape [[ord::get_db_tech] findLayer $layer]
    set cut [$::block findVia $via]
    if {![llength $wires] || $shape eq "NULL" || $cut eq "NULL"} {
        error "spares: no $net wiring, layer $layer or via $via for a strap join"
    }
    set um [lmap value [list $x0 $y0 $x1 $y1 $x $y] { expr {round($value * $::units)} }]
    odb::dbSBox_create [lindex $wires 0] $shape {*}[lrange $um 0 3] STRIPE
    odb::dbSBox_create [lindex $wires 0] $cut {*}[lrange $um 4 5] STRIPE
    incr ::straps_joined
}

# Add the spares with every released instance locked, so that the legalizer moves the spares alone
set spares [dict create]
set spare_nets {}
set straps_joined 0
foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental
source $build/spares_plan.tcl
detailed_placement
global_connect
puts "spares: [dict size $spares] spare and tie cells added, [llength $spare_nets] tie nets, $straps_joined straps joined to their mesh"

# Each spare placed, near its target and with no input left open
set faults {}
set map [open $build/spare_map.tsv w]
puts $map "name\tmaster\tpool\tx_um\ty_um\ttarget_x_um\ttarget_y_um\tmoved_um"
set farthest 0.0
dict for {name values} $spares {
    lassign $values master pool x y
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        lappend faults "$name is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set moved [expr {hypot($centre_x - $x, $centre_y - $y)}]
    set farthest [expr {max($farthest, $moved)}]
    if {$moved > $spare_max_displacement} {
        lappend faults [format "%s lies %.1f um from its target" $name $moved]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend faults "$name/[[$iterm getMTerm] getName] is open"
        }
    }
    $inst setDoNotTouch 1
    puts $map [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.1f" $name $master $pool $centre_x $centre_y $x $y $moved]
}
close $map
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] "\n"]
    error "spares: [llength $faults] spares misplaced or open"
}
puts [format "spares: every spare placed within %.1f um of its target, inputs tied; saved %s" $farthest $build/spare_map.tsv]

# Route the tie nets, and whatever the router must move beside them
global_route -end_incremental
detailed_route -or_seed $route_seed -output_drc $build/spares_drc.rpt -verbose 1
puts "route: [finish_route] markers or rings left"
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
    error "spares: [llength $moved] released instances moved or removed"
}
puts "spares: no released instance moved or removed"

save_stage spares
