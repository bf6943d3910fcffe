# Timing view of a level in one mode

source flow/common.tcl
set mode $::env(MODE)
set folder $::env(HANDOFF_FOLDER)

# Read only this corner's Liberty, so that no other corner's delays reach the view
read_corner_libraries $corner
read_db $build/final.odb

# Read the constraints before the parasitics, as a load set later is timed wrongly until they are
# read again
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Annotate the routed wires as sign-off extracted them at this corner
read_spef $::env(HANDOFF_SPEF)
puts "views: $mode $corner wires from $::env(HANDOFF_SPEF)"

# Stop on a loaded net without parasitics. Drivers without a load (unread inputs, the burst
# buffers' unused port A data, unused lane outputs) have no wire, and are only counted.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unloaded 0
set missing {}
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set object [get_ports -quiet $name]
    if {$object eq ""} {
        set object [get_pins -quiet $name]
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "views: [llength $missing] loaded nets have no parasitics: [lrange $missing 0 9]"
}
puts "views: every loaded net annotated, $unloaded drivers without a load"

# Report the worst paths without derates, as a check on the view's source
puts [format "views: %s %s worst setup %.3f ns, hold %.3f ns, without derates" $mode $corner [worst_slack -max] [worst_slack -min]]

# Write the timing view under the level's name, which also names its library
set name $::env(HANDOFF_NAME)_${mode}_$corner
write_timing_model -library_name $name $folder/$name.lib
puts "views: wrote $folder/$name.lib"
