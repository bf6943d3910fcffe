# Top scan stitch by placement

source flow/common.tcl
open_stage global_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    return none
}

# Centre of an instance in database units
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Manhattan distance between two elements {key inst clock x y}
proc distance {a b} {
    expr {abs([lindex $a 3] - [lindex $b 3]) + abs([lindex $a 4] - [lindex $b 4])}
}

# Net on an element's output, made if it drives nothing yet
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Lane chain lengths from the lane's chain description
set lane_length {}
set file [open $lane_chains]
foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "chain"} {
        dict set lane_length [lindex $line 1] [lindex $line 4]
    }
}
close $file

# Put each chain's head latch on the row beside the scan-out pin of its lane's second chain, and
# lock it there, so that the top segment starts at the lane. Both latches of a lane sit side by side.
set rows [$block getRows]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set latch [$block findInst "u_lockup${chain}.u_cell"]
    set pin [[$block findInst "u_lane[expr {$chain / 2}]"] findITerm "scan_out\[[expr {2 * ($chain % 2) + 1}]\]"]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$latch getMaster] getWidth]
    set best {}
    foreach row $rows {
        set area [$row getBBox]
        set site [[$row getSite] getWidth]
        set x [expr {[$area xMin] + ($pin_x - [$area xMin]) / $site * $site + ($chain % 2 ? $site : -$site - $width)}]
        if {$x < [$area xMin] || $x + $width > [$area xMax]} {
            continue
        }
        set cost [expr {abs($x - $pin_x) + abs(([$area yMin] + [$area yMax]) / 2 - $pin_y)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $x [$area yMin] [$row getOrient]]
        }
    }
    lassign $best cost x y orient
    set lane_exit($chain) [list $pin_x $pin_y]
    $latch setOrient $orient
    $latch setLocation $x $y
    $latch setPlacementStatus LOCKED
    lassign [centre $latch] x y
    set exit([expr {$chain / 2}]) [format "%.3f,%.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts [format "stitch: u_lockup%d at %.2f %.2f, %.0f um from lane %d's scan-out pin" $chain \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($cost) / $dbu}] [expr {$chain / 2}]]
}

# Keep the 60.48 um gaps between the bank columns free of cells from here on. They are ways for
# wires, and global placement, which spreads the cells with them open, leaves a few cells in them; a
# flop there is reached by a scan chain only through the gap's ends (nine flops in the gap between
# u_bank3 and u_bank5 left a 225 um hop in the first layout of release 1.4's RTL). The legalization
# below moves those cells out to the gaps' mouths, and the blockages keep later buffers out.
set bank_boxes {}
foreach inst [instances_of $bank] {
    set box [$inst getBBox]
    lappend bank_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach left $bank_boxes {
    lassign $left left_name lx0 ly0 lx1 ly1
    foreach right $bank_boxes {
        lassign $right right_name rx0 ry0 rx1 ry1
        set gap [expr {$rx0 - $lx1}]
        if {$gap <= 0 || $gap > round($bank_gap * $dbu) || $ly0 != $ry0 || $ly1 != $ry1} {
            continue
        }
        set inside 0
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {![[$inst getMaster] isBlock] && [$box xMax] > $lx1 && [$box xMin] < $rx0 && [$box yMax] > $ly0 \
                    && [$box yMin] < $ly1} {
                incr inside
            }
        }
        odb::dbBlockage_create $block $lx1 $ly0 $rx0 $ly1
        puts [format "stitch: no cells in the %.2f um gap between %s and %s, %d cells moved out" \
            [expr {double($gap) / $dbu}] $left_name $right_name $inside]
    }
}

# Legalize, so the order follows the places that the flops keep and not those over macros
detailed_placement

# Top scan flops with their clock and place
set elements {}
set file [open $build/scan_elements.txt w]
foreach inst [instances_of sg13g2_sdf*] {
    if {[matches_any [$inst getName] $scan_exclude]} {
        continue
    }
    lassign [centre $inst] x y
    set clock [clock_root [$inst findITerm CLK]]
    dict set elements [$inst getName] [list 0 $inst $clock $x $y]
    puts $file [format "%s %s %.3f %.3f" [$inst getName] $clock [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $file

# Top segment lengths that bring every chain, lane chains included, within one flop of the others
set count [dict size $elements]
set lane_total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {2 * ($chain % 2)}]
    set through($chain) [list [dict get $lane_length $first] [dict get $lane_length [expr {$first + 1}]]]
    incr lane_total [tcl::mathop::+ {*}$through($chain)]
}
set base [expr {($count + $lane_total) / $scan_chains}]
set extra [expr {($count + $lane_total) % $scan_chains}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$base + ($chain < $extra ? 1 : 0) - [tcl::mathop::+ {*}$through($chain)]}]
}

# Segments and shift order by placement, each from its head latch
puts [exec python3 flow/izar_dem/scan_order.py --elements $build/scan_elements.txt \
    --exits [join [lmap lane {0 1 2 3} { set exit($lane) }]] --lengths [join $lengths ,] --long $scan_long_hop \
    --no-end $scan_no_end --out $build/scan_order.txt]
set file [open $build/scan_order.txt]
foreach line [split [string trim [read $file]] "\n"] {
    if {[lindex $line 0] eq "chain"} {
        set chain [lindex $line 1]
        set segment($chain) {}
    } else {
        lappend segment($chain) [dict get $elements $line]
    }
}
close $file

# Move each head latch onto the free row site between its lane's scan-out pin and its segment's first
# flop that makes the longer of its two hops shortest. Beside the pin, the latch left the whole gap
# to one hop: the flop nearest lane 1's latches lies above bank 1, 203 um from them. The walk above
# starts from the latches' places beside the pins, so they move only once the order is made.
proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}
set window {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign $lane_exit($chain) px py
    lassign [lrange [lindex $segment($chain) 0] 3 4] fx fy
    set margin [expr {20 * $dbu}]
    lappend window [list [expr {min($px, $fx) - $margin}] [expr {min($py, $fy) - $margin}] \
        [expr {max($px, $fx) + $margin}] [expr {max($py, $fy) + $margin}]]
}
# Cells that the latch must not overlap: macros, cells already held and every top scan flop
set held {}
dict for {name element} $elements {
    set box [[lindex $element 1] getBBox]
    lappend held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach limits $window {
        if {[overlaps $area [list $limits]]} {
            lappend held $area
            break
        }
    }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set latch [$block findInst "u_lockup${chain}.u_cell"]
    set width [[$latch getMaster] getWidth]
    set height [[$latch getMaster] getHeight]
    lassign $lane_exit($chain) px py
    lassign [lrange [lindex $segment($chain) 0] 3 4] fx fy
    set before [expr {abs([lindex [centre $latch] 0] - $fx) + abs([lindex [centre $latch] 1] - $fy)}]
    set candidates {}
    foreach row $rows {
        set area [$row getBBox]
        set site [[$row getSite] getWidth]
        set cy [expr {([$area yMin] + [$area yMax]) / 2}]
        # The x that levels both hops on this row, within the span between pin and flop
        set level [expr {($px + $fx + abs($cy - $fy) - abs($cy - $py)) / 2}]
        set level [expr {min(max($level, min($px, $fx)), max($px, $fx))}]
        set x [expr {[$area xMin] + ($level - $width / 2 - [$area xMin]) / $site * $site}]
        set x [expr {min(max($x, [$area xMin]), [$area xMax] - $width)}]
        set cx [expr {$x + $width / 2}]
        set cost [expr {max(abs($cx - $px) + abs($cy - $py), abs($cx - $fx) + abs($cy - $fy))}]
        lappend candidates [list $cost $x [$area yMin] [$row getOrient] $site [$area xMin] [$area xMax]]
    }
    # Try the rows from the best levelled cost up, each at its nearest free site, until no row can
    # beat the best place found; the place beside the pin stands unless a free site beats it
    lassign [centre $latch] cx cy
    set best [list [expr {max(abs($cx - $px) + abs($cy - $py), abs($cx - $fx) + abs($cy - $fy))}] {}]
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost x y orient site low high
        if {$cost >= [lindex $best 0]} {
            break
        }
        foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 15 -15 20 -20} {
            set sx [expr {$x + $step * $site}]
            if {$sx < $low || $sx + $width > $high} {
                continue
            }
            set box [list $sx $y [expr {$sx + $width}] [expr {$y + $height}]]
            if {![overlaps $box $held]} {
                set cx [expr {$sx + $width / 2}]
                set cy [expr {$y + $height / 2}]
                set actual [expr {max(abs($cx - $px) + abs($cy - $py), abs($cx - $fx) + abs($cy - $fy))}]
                if {$actual < [lindex $best 0]} {
                    set best [list $actual [list $sx $y $orient $box]]
                }
                break
            }
        }
    }
    if {[lindex $best 1] ne {}} {
        lassign [lindex $best 1] sx y orient box
        $latch setPlacementStatus PLACED
        $latch setOrient $orient
        $latch setLocation $sx $y
        $latch setPlacementStatus LOCKED
    } else {
        set area [$latch getBBox]
        set box [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    }
    lappend held $box
    lassign [centre $latch] cx cy
    puts [format "stitch: u_lockup%d at %.2f %.2f, %.0f um from lane %d's scan-out pin and %.0f um from\
        its first flop (%.0f um beside the pin)" $chain [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
        [expr {double(abs($cx - $px) + abs($cy - $py)) / $dbu}] [expr {$chain / 2}] \
        [expr {double(abs($cx - $fx) + abs($cy - $fy)) / $dbu}] [expr {double($before) / $dbu}]]
}

# Lockup latch between two elements on different clock trees, transparent while the launching clock is low
set lockups 0
proc lockup {name from to} {
    global block db lockup_master
    set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    set high [odb::dbNet_create $block ${name}_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect [[[lindex $from 1] findITerm CLK] getNet]
    set x [expr {([lindex $from 3] + [lindex $to 3]) / 2}]
    set y [expr {([lindex $from 4] + [lindex $to 4]) / 2}]
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return [list 0 $latch [lindex $from 2] $x $y]
}

# Wire each chain through its lane, lockup latch and segment
set out [open $build/scan_chains.txt w]
puts $out "# Scan chains of $top, each from its scan-in port to its scan-out port in shift order"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set lane [expr {$chain / 2}]
    set members $segment($chain)
    set length [llength $members]

    # The RTL's lockup latch after the lane drives the scan-out port; make it the segment's head
    set head [$block findInst "u_lockup${chain}.u_cell"]
    set q [$head findITerm Q]
    set port_net [$q getNet]
    $q disconnect
    set previous [odb::dbNet_create $block "scan_chain_${chain}_head"]
    $q connect $previous
    lassign [centre $head] x y
    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] [expr {$length + [tcl::mathop::+ {*}$through($chain)]}]"
    puts $out "  u_lane$lane clk_core lane [expr {2 * ($chain % 2)}]"
    puts $out "  u_lane$lane clk_core lane [expr {2 * ($chain % 2) + 1}]"
    puts $out "  [$head getName] clk_core latch"

    # Each flop shifts from the element before, through a lockup latch where the clock tree changes.
    # The head latch holds its value through the clock's high phase, so any tree may follow it.
    set longest 0
    set before [list 0 $head [lindex $members 0 2] $x $y]
    foreach member $members {
        lassign $member key inst clock
        if {$clock ne [lindex $before 2]} {
            incr lockups
            set latch [lockup "scan_lockup_${chain}_$lockups" $before $member]
            [[lindex $latch 1] findITerm D] connect $previous
            set previous [output_net [lindex $latch 1]]
            puts $out "  [[lindex $latch 1] getName] [lindex $before 2] latch"
            set before $latch
        }
        set longest [expr {max($longest, [distance $before $member])}]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        puts $out "  [$inst getName] $clock"
        set before $member
    }

    # Last flop to the scan-out port's net through a buffer
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_out_${chain}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    $buffer setLocation [lindex $before 3] [lindex $before 4]
    $buffer setPlacementStatus PLACED
    puts [format "stitch: chain %d holds %d top flops after %d in lane %d, longest hop %.0f um" \
        $chain $length [tcl::mathop::+ {*}$through($chain)] $lane [expr {double($longest) / $dbu}]]
}
close $out
global_connect
puts "stitch: $lockups lockup latches between clock trees"

# Hold the scan flops where the order was made. Legalization's improvement moved single flops by
# up to 300 um, which lengthened their hops past the limit.
dict for {name element} $elements {
    [lindex $element 1] setPlacementStatus FIRM
}

save_stage stitch
