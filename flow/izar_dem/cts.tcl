# Top clock tree

source flow/izar_dem/backend.tcl
open_scenes detail_place 0
estimate_parasitics -placement

# Build the tree through the clock gates, at most the kit's fanout of 8 on every clock net, with
# its skew bounded. The lanes' views give their clock pins the insertion delay of the lanes' own
# trees, which the builder counts, so the lane pins are clocked that much earlier.
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -max_slew $cts_max_slew

# Give each gated clock without a buffer of its own one, as sign-off wants a built tree behind every gate
set mended 0
foreach gate [instances_of sg13g2_slgcp_*] {
    set net [[$gate findITerm GCLK] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name [$gate getName]_clock -net_name [$net getName]_tree
        incr mended
    }
}
puts "clock: $mended gated clocks got a buffer of their own"

# Legalize the tree's cells
detailed_placement
check_placement

# Clocks propagated from here
estimate_parasitics -placement
set ::clock_tree_built 1
foreach mode $timing_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $timing_modes 0]

# Delay the AXI clock's root until its registers' mean arrival meets the core clock's at the slow
# corner. The two are timed as one clock family, and the core tree is the longer, as it reaches the
# lanes and SRAMs.
set block [ord::get_db_block]
lassign $clock_balance late early
set scene [lindex $timing_modes 0]_[lindex $timing_corners 0]
set added 0
while {[set gap [expr {[mean_clock_arrival $early $scene] - [mean_clock_arrival $late $scene]}]] > $balance_tolerance} {
    if {$added >= 24} {
        error "clock: $late still arrives [format %.3f $gap] ns before $early after $added buffers"
    }
    set root [[$block findBTerm $late] getNet]
    insert_buffer -net [$root getName] -buffer_cell $balance_buffer -buffer_name ${late}_balance_$added -net_name ${late}_balance_$added
    incr added
    estimate_parasitics -placement
}
puts [format "clock: %d buffers at the root of %s, which now arrives %.3f ns after %s at the slow corner" $added $late [expr {-$gap}] $early]
foreach corner $timing_corners {
    set scene [lindex $timing_modes 0]_$corner
    puts [format "clock: mean arrival at %s, %s %.3f ns, %s %.3f ns" $corner $early [mean_clock_arrival $early $scene] $late [mean_clock_arrival $late $scene]]
}
detailed_placement
check_placement

# Tree figures
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_scenes cts
report_area cts
check_backend_rules cts

save_stage cts
