# Clock tree

source flow/backend.tcl
open_scenes detail_place 0
estimate_parasitics -placement

# Build the tree through the clock gates, at most the kit's fanout of 8 on every clock net, with its
# skew bounded so that the tree builder does not trade it for setup slack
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

# Tree figures
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_scenes cts
report_area cts
check_backend_rules cts

save_stage cts
