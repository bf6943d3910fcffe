# Top global placement

source flow/common.tcl
open_stage scan_swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routing layers and the room the placer expects to keep on them
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Instances whose names, without escapes, match one of the patterns, and their area in um2
proc registers_named {patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    set area 0.0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                lappend found $inst
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                break
            }
        }
    }
    return [list $found $area]
}

# Region over a box in um that the instances must keep to; others may enter it
proc keep_in_region {name box instances} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances {
        $group addInst $inst
    }
    puts [format "floorplan: %d registers kept in %s, %.2f %.2f %.2f %.2f" [llength $instances] $name {*}$box]
}

# Registers spread over a band along one side of a box (west, east, south or north), just deep
# enough for them to fill it at the placement density, so that they cannot gather in one place
proc spread_in_band {name patterns box side} {
    lassign [registers_named $patterns] members area
    lassign $box x0 y0 x1 y1
    if {$side in {west east}} {
        set depth [expr {min($x1 - $x0, ceil($area / $::band_density / ($y1 - $y0) / $::site_width) * $::site_width)}]
    } else {
        set depth [expr {min($y1 - $y0, ceil($area / $::band_density / ($x1 - $x0) / $::row_height) * $::row_height)}]
    }
    switch $side {
        west { set x1 [expr {$x0 + $depth}] }
        east { set x0 [expr {$x1 - $depth}] }
        south { set y1 [expr {$y0 + $depth}] }
        north { set y0 [expr {$y1 - $depth}] }
    }
    keep_in_region $name [list $x0 $y0 $x1 $y1] $members
}

# East end of the port groups of some lanes, in um
proc ports_end {lanes} {
    set block [ord::get_db_block]
    set end 0
    foreach lane $lanes {
        foreach iterm [[$block findInst $lane] getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                set end [expr {max($end, [[$iterm getBBox] xMax] / double([$block getDbUnitsPerMicron]))}]
            }
        }
    }
    return $end
}
source $build/outline.tcl

# Spread the lanes' link registers along their ways to the corner quarter, so that scan flops
# stand all along them. Left free, these registers gather at the ends, and the north corridor's
# gap then cuts the north channel's flops off from the rest. The north lanes' soft-bit links run
# along their port edges to the corridor west of the north strip, which the sample and job links
# take down to the corner quarter; the east lanes' links run along their port edges to the corner.
lassign $north_channel_box x0 y0 x1 y1
spread_in_band north_ports $north_port_registers [list $x0 $y0 [expr {[ports_end $north_lanes] + $sram_halo}] $y1] north
spread_in_band north_link $north_link_registers $west_corridor_box east
lassign $east_channel_box x0 y0 x1 y1
spread_in_band east_ports $east_port_registers [list $x0 $y0 [expr {[ports_end $east_lanes] + $sram_halo}] $y1] south

# Keep each bank's slice, its capture registers, read-modify-write pipeline and BIST engine, in a
# band along its pin edge outside the halo. The read path leaves about 1.4 ns after the macro's
# clock-to-output and the add must sit in the same cycle, so the slice must sit at the pins; left
# free, the placer pulls it hundreds of microns toward the combiners and the stream-out.
foreach macro [instances_of $bank] {
    set wrapper [string range [$macro getName] 0 [expr {[string last . [$macro getName]] - 1}]]
    regexp {([0-9]+)$} $wrapper -> index
    set patterns [string map [list WRAPPER $wrapper INDEX $index] $bank_slice_registers]
    set box [$macro getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }] x0 y0 x1 y1
    if {[$macro getOrient] in {R0 MY}} {
        set edge [list $x0 [expr {$y0 - $sram_halo - $slice_depth}] $x1 [expr {$y0 - $sram_halo}]]
        set side north
    } else {
        set edge [list $x0 [expr {$y1 + $sram_halo}] $x1 [expr {$y1 + $sram_halo + $slice_depth}]]
        set side south
    }
    spread_in_band ${wrapper}_slice $patterns $edge $side
}

# Put the buffers' BIST engines at the mouth of the buffers' pin channel. The channel's sample and
# read-data registers are otherwise over 200 um from any other scan flop.
keep_in_region buffer_bist $buffer_mouth_box [lindex [registers_named $buffer_bist_registers] 0]


# Buffer the ports so the top sees one known driver and load, and keep those buffers, which the
# repairs would otherwise take out where they lengthen a path
buffer_ports
foreach inst [$block getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Give the lanes' core reset pins a branch of their own. The lanes' views ask for the reset about
# 2.6 ns after the launching edge, and inside the core reset's fan-out tree of thousands of loads
# the lane pins end up behind twenty buffers in series.
set pins [lmap lane [instances_of $lane_master] { get_pins [$lane getName]/$lane_reset_pin }]
insert_buffer -buffer_cell $lane_reset_buffer -load_pins $pins -buffer_name lane_reset -net_name lane_reset
puts "floorplan: the lanes' reset pins driven by a branch of their own"

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density
report_stage_timing global_place
check_flow_rules global_place

save_stage global_place
