# Block views of a routed level

source flow/backend.tcl
read_corner_libraries $corner
read_db $build/final.odb
set_wire_models

# Routed wires, with sign-off's capacitance at this corner
file mkdir $build/views
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/views/nominal_$corner.spef
set scaled [scaled_spef $build/views/nominal_$corner.spef $corner]
read_spef $scaled
file delete $build/views/nominal_$corner.spef $scaled

# Constraints without drivers, derates and case analysis. A driver would count in every arc, the top
# applies its own derates, and the top's modes need the scan arcs as well as the functional ones.
# The clocks are propagated through the built tree.
set view_sdc $build/views/view.sdc
proc inline_sdc {path} {
    set text {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
            append text [inline_sdc $inner]
        } elseif {![regexp {^\s*(set_driving_cell|set_timing_derate|set_case_analysis)\M} $line]} {
            append text $line "\n"
        }
    }
    close $file
    return $text
}
set out [open $view_sdc w]
puts -nonewline $out [inline_sdc $flow_sdc]
close $out
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Timing view of this corner
write_timing_model -library_name ${top}_$corner $build/views/${top}_$corner.lib
puts "views: wrote $build/views/${top}_$corner.lib"

# Abstract, written once from the slow session
if {$corner eq "slow_1p08V_125C"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
    puts "views: wrote $build/views/$top.lef"
}
