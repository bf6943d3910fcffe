# Flat timing of one mode at one corner

# Settings from the driver
set top $env(FLAT_TOP)
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set sdc $env(FLAT_SDC)
set clock_tree_built $env(FLAT_CLOCK_TREE)
set report $env(FLAT_REPORT)

# Libraries of the corner, then the netlists, top last
foreach library $env(FLAT_LIBERTY) {
    read_liberty $library
}
foreach netlist $env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $top

# Parasitics: the level's own, then each block instance's at its path
foreach {path spef} $env(FLAT_SPEF) {
    if {$path eq "."} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# Constraints of the mode; a built tree propagates every clock
set ::clock_tree_built $clock_tree_built
read_sdc $sdc
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Nets without parasitics, counted where the driver has a load
proc has_load {name} {
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {[llength $net] == 0 || $net eq "NULL"} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set port [get_ports -quiet [get_full_name $net]]
    expr {[llength $loads] > 0 || ([llength $port] && [get_property $port direction] eq "output")}
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)\nFound} $annotation] 1]
foreach name [split [string trim $listing] "\n"] {
    if {[has_load [string trim $name]]} {
        lappend missing [string trim $name]
    }
}
set unannotated [llength $missing]

# Endpoints without a check. The timer lists an endpoint whose only paths come from an unclocked
# input too, though a set_max_delay bounds them, as the reset ports' wires in the test modes: such
# an endpoint has a slack, and counts as constrained, as in sign-off.
with_output_to_variable endpoints {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $endpoints -> unconstrained
set listed {}
set bounded 0
foreach line [split $endpoints "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set slack [expr {[llength $pin] == 1 ? [get_property $pin slack_max] : "none"}]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        incr bounded
    } else {
        lappend listed $name
    }
}
if {[llength $listed] + $bounded != $unconstrained} {
    error "flat: the timer counts $unconstrained unconstrained endpoints and lists [expr {[llength $listed] + $bounded}]"
}
set unconstrained [llength $listed]
set endpoints [join [lmap name $listed {string cat "  " $name}] "\n"]
puts "flat: $mode $corner has $bounded endpoints bounded by a maximum delay alone"

# Leave out the endpoints of spare flops whose clock is tied
set spare_pattern $env(FLAT_SPARE_PATTERN)
if {$spare_pattern ne ""} {
    source flow/spare_rules.tcl
    lassign [split_spare_endpoints $endpoints $spare_pattern] counted left_out
    set unconstrained [llength $counted]
    set endpoints [join [lmap name $counted {string cat "  " $name}] "\n"]
    puts "flat: $mode $corner leaves out $left_out endpoints of tied spare flops"
}

# Worst setup and hold slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $report
puts [format "flat: %s %s setup %.3f ns, hold %.3f ns, %d unannotated drivers, %d unconstrained endpoints" \
    $mode $corner $setup $hold $unannotated $unconstrained]
if {$unannotated} {
    puts "flat: unannotated [lrange $missing 0 9]"
}
if {$unconstrained} {
    puts [join [lrange [split $endpoints "\n"] 0 10] "\n"]
}
