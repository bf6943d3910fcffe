# Slews of the routed top by the open timer, for the ECO
#
# The router's own timer takes a routed wire's load into the driver's slew but not the wire's own
# spread of the edge, which sign-off's timer adds: on a 4.3 mm net it read 1.05 ns where sign-off
# read 2.96 ns. The ECO therefore reads the slews of its routed database once more, in this session
# of the open timer, with the ECO's own extraction at the slow corner and one mode's constraints.
# Each input pin whose slew passes (1 - margin) of its limit is written as
#   PIN SLEW LIMIT DRIVER_X DRIVER_Y LOAD_X LOAD_Y
# into ECO_OUT, locations in microns, and each register clock pin over the tree's bound into
# ECO_OUT.clock. Environment: LEVEL, THREADS, ECO_DEF, ECO_SPEF, ECO_MODE, ECO_MARGIN (percent),
# ECO_CLOCK_SLEW (ns), ECO_OUT.

source flow/common.tcl
set slow slow_1p08V_125C

read_lef $tech_lef
read_lef $cell_lef
foreach name $macros {
    read_lef [macro_view $name lef $slow]
}
foreach view $block_views {
    read_lef [lindex $view 2]
}
read_def $::env(ECO_DEF)
read_corner_libraries $slow
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$level/$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]

set keep [expr {1.0 - $::env(ECO_MARGIN) / 100.0}]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc place_of {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# The worst input pins by slack, enough rows to reach every pin near its limit, then each against
# its own limit
set report $::env(ECO_OUT).rpt
report_check_types -max_slew -max_count 20000 -digits 4 > $report
set file [open $report]
set rows [split [read $file] "\n"]
close $file
set out [open $::env(ECO_OUT) w]
set flagged 0
set read 0
set worst 0.0
foreach row $rows {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $row -> name limit slew slack]} {
        continue
    }
    incr read
    set ratio [expr {$slew / $limit}]
    if {$ratio > $worst} {
        set worst $ratio
    }
    if {$slew <= $keep * $limit} {
        continue
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        error "eco limits: $name has [llength $drivers] drivers"
    }
    puts $out "$name $slew $limit [place_of [lindex $drivers 0]] [place_of $pin]"
    incr flagged
}
close $out
if {$read == 0} {
    error "eco limits: no slew check read from $report"
}
set last [lindex [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} [join $rows " "]] end]
if {$read >= 20000 && $last < (1.0 - $keep) * 3.0} {
    error "eco limits: the report stops at a slack of $last, short of the pins near their limits"
}
# Clock pins of the registers whose slew passes the tree's own bound (ECO_CLOCK_SLEW, ns at the slow
# corner), written as above into ECO_OUT.clock. The tree builder clusters sinks by distance alone, so a
# leaf can take sinks on both sides of an SRAM, and the routed wire round the macro then slows the
# whole leaf; only the extracted tree shows it.
set clock_out [open $::env(ECO_OUT).clock w]
set clock_pins 0
set clock_flagged 0
set clock_worst 0.0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        error "eco limits: no slew at clock pin [get_full_name $pin]"
    }
    incr clock_pins
    set clock_worst [expr {max($clock_worst, $slew)}]
    if {$slew <= $::env(ECO_CLOCK_SLEW)} {
        continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        error "eco limits: clock pin [get_full_name $pin] has [llength $drivers] drivers"
    }
    puts $clock_out "[get_full_name $pin] $slew $::env(ECO_CLOCK_SLEW) [place_of [lindex $drivers 0]] [place_of $pin]"
    incr clock_flagged
}
close $clock_out
if {$clock_pins == 0} {
    error "eco limits: no register clock pin found"
}
puts "eco limits: $::env(ECO_MODE) $clock_pins register clock pins read, $clock_flagged over $::env(ECO_CLOCK_SLEW) ns, worst [format %.3f $clock_worst] ns"

puts "eco limits: $::env(ECO_MODE) $read pins read, $flagged input pins over [expr {100 - $::env(ECO_MARGIN)}]% of their slew limit, worst [format %.3f $worst] of its limit"
