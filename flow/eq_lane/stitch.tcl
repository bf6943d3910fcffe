# Scan stitch by placement

source flow/common.tcl
open_stage global_place
set block [ord::get_db_block]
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
    lappend elements [list $inst [clock_root [$inst findITerm CLK]] $x $y]
}
set clocks [lsort -unique [lmap element $elements { lindex $element 1 }]]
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
    expr {abs([lindex $a 2] - [lindex $b 2]) + abs([lindex $a 3] - [lindex $b 3])}
}

# Order the flops by placement: one short path through all of them, cut into balanced chains
set file [open $build/scan_elements.txt w]
foreach element $elements {
    lassign $element inst clock x y
    set no_end [matches_any [$inst getName] $scan_no_end]
    puts $file [format "%.3f %.3f %d" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $no_end]
}
close $file
set box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
exec python3 flow/scan_order_lane.py --elements $build/scan_elements.txt --chains $scan_chains --long $scan_long_hop \
    --start [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    --out $build/scan_order.txt >@ stdout
set file [open $build/scan_order.txt]
set order [split [string trim [read $file]] "\n"]
close $file
if {[llength $order] != $scan_chains} {
    error "stitch: the order holds [llength $order] chains, $scan_chains set"
}

# Wire each chain from its scan-in port to its scan-out port
set out [open $build/scan_chains.txt w]
puts $out "# Scan chains of $top, each from its scan-in port to its scan-out port in shift order"
set total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lmap index [lindex $order $chain] { lindex $elements $index }]
    set length [llength $members]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]

    # Scan-in port to the first flop through a buffer
    set head [odb::dbNet_create $block "scan_in_${chain}_chain"]
    port_buffer "scan_in_${chain}_buffer" $scan_in [$scan_in getNet] $head
    set previous $head

    # Each flop shifts from the one before
    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length"
    set longest 0
    foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
        set longest [expr {max($longest, [distance $a $b])}]
        incr total [distance $a $b]
    }
    foreach member $members {
        lassign $member inst clock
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
puts [format "stitch: hops %.0f um in all" [expr {double($total) / $dbu}]]
global_connect

save_stage stitch
