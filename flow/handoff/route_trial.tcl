# Routing trial of the top's abstract in a chip

set folder $::env(HANDOFF_TRIAL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $folder

# Read the kit and the abstract, and find the decoder pins, which stand back from the notch edges
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster izar_dem]
set pins {}
foreach mterm [$master getMTerms] {
    if {[string match dec_* [$mterm getName]]} {
        lappend pins [$mterm getName]
    }
}
set pins [lsort -dictionary $pins]

# Write a chip that brings each decoder pin to a chip pin of its own, buses whole
set widths [dict create]
foreach pin $pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} {
        set known [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}]
        dict set widths $base [expr {max($bit + 1, $known)}]
    } else {
        dict set widths $pin 0
    }
}
set out [open $folder/chip.v w]
puts $out "module chip ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    puts $out [expr {$width ? "  inout \[[expr {$width - 1}]:0\] $name;" : "  inout $name;"}]
}
puts $out "  izar_dem u_dem ([join [lmap name [dict keys $widths] { string cat . $name ( $name ) }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $folder/chip.v
link_design chip

# Place the block 100 um from the die's corner, with the chip pins on the die's north edge above the notch
set margin 100.0
initialize_floorplan -die_area {0 0 4000 4000} -core_area {10 10 3990 3990} -site CoreSite
set block [ord::get_db_block]
set inst [$block findInst u_dem]
$inst setLocation [expr {int($margin * 1000)}] [expr {int($margin * 1000)}]
$inst setPlacementStatus FIRM
source $platform/make_tracks.tcl
set index 0
foreach pin $pins {
    place_pin -pin_name $pin -layer Metal2 -location [list [expr {2000.0 + 4.8 * $index}] 3999.5] -pin_size {0.2 1.0}
    incr index
}

# Route every decoder net and count the router's violations
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -output_drc $folder/drc.rpt
set file [open $folder/drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
set unrouted 0
foreach pin $pins {
    if {[string equal [[[$inst findITerm $pin] getNet] getWire] NULL]} {
        incr unrouted
    }
}
write_def $folder/chip.def
puts "route: [llength $pins] decoder pins, $unrouted unrouted, $violations router violations"
if {$unrouted || $violations} {
    error "the chip's router does not reach every decoder pin cleanly"
}
