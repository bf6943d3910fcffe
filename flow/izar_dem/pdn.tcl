# Top power grid

source flow/common.tcl
open_stage macros

# Supplies of cells, SRAMs and lanes
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, vertical TopMetal1 straps over the top's own rows and SRAMs, and the horizontal TopMetal2
# mesh that carries the supply across the lanes and becomes the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across each SRAM's Metal4 supply pins, joined to the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo $sram_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Lanes bring their own vertical TopMetal1 supply pins: join them to the mesh where it crosses
define_pdn_grid -name lanes -macro -cells $lane_master
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen

# Straps that end short of their net's next mesh wire, joined to it where the way is clear: at most
# 80 um, 2.5 um from other supply metal and macros (TopMetal1's 1.64 um spacing and half a wire)
source flow/izar_dem/pdn_joins.tcl
puts "pdn: [join_short_straps {VDD VSS} 80.0 2.5] strap ends joined to their mesh"
check_power_grid -net VDD
check_power_grid -net VSS

# TopMetal2 wires of a net, as {xmin ymin xmax ymax} in microns
proc mesh_wires {net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
            }
        }
    }
    return $found
}

# Feed points on the outer edges, each on the net's mesh wire nearest to its place: on the wires
# nearest the north and south edges, and at the west and east ends of wires
set box [[ord::get_db_block] getDieArea]
set width [expr {[$box xMax] / 1000.0}]
set height [expr {[$box yMax] / 1000.0}]
set feeds [list north [expr {0.25 * $width}] west [expr {0.70 * $height}] south [expr {0.30 * $width}] \
    south [expr {0.80 * $width}] east [expr {0.25 * $height}]]
set out [open $build/power_sources.toml w]
puts $out "# TopMetal2 feed points of the top, five a rail on the outer edges"
foreach net {VDD VSS} {
    set wires [mesh_wires $net]
    set points {}
    foreach {edge place} $feeds {
        set best {}
        foreach wire $wires {
            lassign $wire x0 y0 x1 y1
            set y [expr {($y0 + $y1) / 2}]
            switch $edge {
                north { set fit [expr {$x0 <= $place && $place <= $x1}]; set cost [expr {$height - $y}]; set point [list $place $y] }
                south { set fit [expr {$x0 <= $place && $place <= $x1}]; set cost $y; set point [list $place $y] }
                west { set fit [expr {$x0 < 1.0}]; set cost [expr {abs($y - $place)}]; set point [list [expr {$x0 + 1.0}] $y] }
                east { set fit [expr {$x1 > $width - 1.0}]; set cost [expr {abs($y - $place)}]; set point [list [expr {$x1 - 1.0}] $y] }
            }
            if {$fit && ($best eq {} || $cost < [lindex $best 0])} {
                set best [list $cost $point]
            }
        }
        lappend points [format {["TopMetal2", %.2f, %.2f]} {*}[lindex $best 1]]
    }
    puts $out "sources.$net = \[[join $points {, }]\]"
    puts "check: $net fed at [join $points {, }]"
}
close $out

save_stage pdn
