# Joins of short TopMetal1 straps to the TopMetal2 mesh
#
# The grid generator cuts a TopMetal1 strap where a lane or its halo stands, and the channel straps
# beside the north lanes end one row above the core's straps, short of their net's next TopMetal2
# wire. The rows beyond the end then take their current through the Metal1 rails alone, and one
# rail carried more than its current density limit. join_short_straps extends such an end along its
# own track to that wire, where no macro and no other supply shape is in the way, and puts the
# grid's own TopMetal1 to TopMetal2 via at the crossing.

# Boxes of a net's special wiring, in microns: {layer xmin ymin xmax ymax} for wires and
# {via name x y} for TopMetal1 to TopMetal2 vias
proc supply_shapes {net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set wires {}
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    continue
                }
                if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
                    lassign $corners x0 y0 x1 y1
                    lappend vias [list [$via getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
                }
            } else {
                lappend wires [list [[$box getTechLayer] getName] {*}$corners]
            }
        }
    }
    return [list $wires $vias]
}

# Whether two boxes {xmin ymin xmax ymax} come closer than space
proc boxes_near {a b space} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 + $space && $bx0 < $ax1 + $space && $ay0 < $by1 + $space && $by0 < $ay1 + $space}
}

# Extend each end of every TopMetal1 strap of the nets to its net's next TopMetal2 wire beyond it,
# where that wire lies at most max_gap microns away and the extension keeps space microns from
# other nets' supply shapes on TopMetal1 and from macros. Prints each join and returns their number.
proc join_short_straps {nets max_gap space} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tm1 [[ord::get_db_tech] findLayer TopMetal1]

    # Macros and every net's TopMetal1 supply shapes, which an extension must keep clear of
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
        }
    }
    set shapes [dict create]
    foreach net $nets {
        dict set shapes $net [supply_shapes $net]
    }

    set joined 0
    foreach net $nets {
        lassign [dict get $shapes $net] wires vias
        set straps {}
        set mesh {}
        foreach wire $wires {
            lassign $wire layer x0 y0 x1 y1
            if {$layer eq "TopMetal1" && $y1 - $y0 > $x1 - $x0} {
                lappend straps [list $x0 $y0 $x1 $y1]
            } elseif {$layer eq "TopMetal2"} {
                lappend mesh [list $x0 $y0 $x1 $y1]
            }
        }
        if {![llength $vias]} {
            error "pdn: $net has no TopMetal1 to TopMetal2 via to copy"
        }
        set via_name [lindex $vias 0 0]
        set via [$block findVia $via_name]
        set swire [lindex [[$block findNet $net] getSWires] 0]
        set others {}
        dict for {other found} $shapes {
            if {$other ne $net} {
                foreach wire [lindex $found 0] {
                    if {[lindex $wire 0] eq "TopMetal1"} {
                        lappend others [lrange $wire 1 4]
                    }
                }
            }
        }

        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]

            # At each end, the nearest mesh wire of the net beyond it, over the strap's track
            foreach end {bottom top} {
                set wire {}
                foreach candidate $mesh {
                    lassign $candidate mx0 my0 mx1 my1
                    if {$mx0 > $x0 || $mx1 < $x1} {
                        continue
                    }
                    if {$end eq "bottom" && $my1 < $y0 && ($wire eq {} || $my1 > [lindex $wire 3])} {
                        set wire $candidate
                    } elseif {$end eq "top" && $my0 > $y1 && ($wire eq {} || $my0 < [lindex $wire 1])} {
                        set wire $candidate
                    }
                }
                if {$wire eq {}} {
                    continue
                }
                lassign $wire mx0 my0 mx1 my1
                if {$end eq "bottom"} {
                    set extension [list $x0 $my0 $x1 $y0]
                    set gap [expr {$y0 - $my1}]
                } else {
                    set extension [list $x0 $y1 $x1 $my1]
                    set gap [expr {$my0 - $y1}]
                }
                if {$gap > $max_gap} {
                    continue
                }
                set clear 1
                foreach box [concat $macros $others] {
                    if {[boxes_near $extension $box $space]} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    continue
                }
                set mesh_y [expr {($my0 + $my1) / 2}]
                odb::dbSBox_create $swire $tm1 {*}[lmap value $extension { expr {round($value * $dbu)} }] STRIPE
                odb::dbSBox_create $swire $via [expr {round($x * $dbu)}] [expr {round($mesh_y * $dbu)}] STRIPE
                puts [format "pdn: %s TopMetal1 strap at x %.2f joined at its %s end to the mesh wire at y %.2f, %.2f um" \
                    $net $x $end $mesh_y $gap]
                incr joined
            }
        }
    }
    return $joined
}
