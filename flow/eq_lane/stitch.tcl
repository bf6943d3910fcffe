# Scan stitch by placement

source flow/common.tcl
open_stage global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($scan_strip_height * $dbu)}]
set core_ly [[$block getCoreArea] yMin]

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

# Scan flops outside the excluded units, with their clock and place
set elements {}
foreach inst [instances_of sg13g2_sdf*] {
    set name [$inst getName]
    if {[matches_any $name $scan_exclude]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {($y - $core_ly) / $strip}]
    set along [expr {$row % 2 ? 100000000 - $x : $x}]
    lappend elements [list [expr {$row * 100000000 + $along}] $inst [clock_root [$inst findITerm CLK]] $x $y]
}
set elements [lsort -integer -index 0 $elements]
set clocks [lsort -unique [lmap element $elements { lindex $element 2 }]]
if {[llength $clocks] != 1} {
    error "stitch: the lane's flops sit on clocks $clocks"
}

# Buffer between a port and the scan net, placed at the port
proc port_buffer {name port input_net output_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    set pin [lindex [$port getBPins] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - 2000))}]
    set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - 4000))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Net on a flop's Q, made if Q drives nothing yet
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Manhattan distance between two elements in database units
proc distance {a b} {
    expr {abs([lindex $a 3] - [lindex $b 3]) + abs([lindex $a 4] - [lindex $b 4])}
}

# Shorten the long hops of an open path: reverse the stretch after a long hop wherever a swap
# of ends saves length (two-opt, tried from the hops over the threshold only)
proc shorten_path {order long} {
    set count [llength $order]
    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count - 2} {incr i} {
            set a [lindex $order $i]
            set b [lindex $order [expr {$i + 1}]]
            set old [distance $a $b]
            if {$old <= $long} {
                continue
            }
            set best_gain 0
            set best_j -1
            for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
                set c [lindex $order $j]
                set gain [expr {$old - [distance $a $c]}]
                if {$j + 1 < $count} {
                    set d [lindex $order [expr {$j + 1}]]
                    set gain [expr {$gain + [distance $c $d] - [distance $b $d]}]
                }
                if {$gain > $best_gain} {
                    set best_gain $gain
                    set best_j $j
                }
            }
            if {$best_j >= 0} {
                set order [concat [lrange $order 0 $i] [lreverse [lrange $order [expr {$i + 1}] $best_j]] [lrange $order [expr {$best_j + 1}] end]]
                set improved 1
            }
        }
        if {!$improved} {
            break
        }
    }
    return $order
}

# One short path through all flops, cut into balanced chains
set elements [shorten_path $elements [expr {round($scan_long_hop * $dbu)}]]
set count [llength $elements]
set base [expr {$count / $scan_chains}]
set extra [expr {$count % $scan_chains}]
set out [open $build/scan_chains.txt w]
puts $out "# Scan chains of $top, each from its scan-in port to its scan-out port in shift order"
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $elements $first [expr {$first + $length - 1}]]
    incr first $length
    set scan_in [$block findBTerm "scan_in\[$chain\]"]

    # Keep a synchronizer's first stage off the chain's end
    set last [expr {[llength $members] - 1}]
    if {[matches_any [[lindex $members $last 1] getName] $scan_no_end]} {
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            if {![matches_any [[lindex $members $index 1] getName] $scan_no_end]} {
                set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
                break
            }
        }
    }

    # Scan-in port to the first flop through a buffer
    set head [odb::dbNet_create $block "scan_in_${chain}_chain"]
    port_buffer "scan_in_${chain}_buffer" $scan_in [$scan_in getNet] $head
    set previous $head

    # Each flop shifts from the one before
    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length"
    set longest 0
    foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
        set longest [expr {max($longest, [distance $a $b])}]
    }
    foreach member $members {
        lassign $member key inst clock
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        puts $out "  [$inst getName] $clock"
    }

    # Last flop to the scan-out port in place of its tie cell
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    set tie [$port_net getFirstOutput]
    if {$tie ne "NULL"} {
        odb::dbInst_destroy [$tie getInst]
    }
    port_buffer "scan_out_${chain}_buffer" $scan_out $previous $port_net
    puts [format "stitch: chain %d holds %d flops, longest hop %.0f um" $chain $length [expr {double($longest) / $dbu}]]
}
close $out
global_connect

save_stage stitch
