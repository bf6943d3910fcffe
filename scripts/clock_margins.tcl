# Hold margins between clocks

# Views, netlist and parasitics of the level, then the constraints as sign-off read them
foreach library $env(MARGIN_LIBERTY) {
    read_liberty $library
}
read_verilog $env(MARGIN_NETLIST)
link_design $env(MARGIN_TOP)
read_spef $env(MARGIN_SPEF)
read_sdc $env(MARGIN_SDC)

# Worst hold of the level, which must match sign-off's
puts [format "margins: worst hold %.4f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Worst hold of the paths from one clock to another, over every path group
foreach {from to} $env(MARGIN_PAIRS) {
    set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "margins: $from $to none"
        continue
    }
    set path [lindex $paths 0]
    puts [format "margins: %s %s %.4f %s %s" $from $to [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
