# Block views of a placed level

source flow/common.tcl
read_corner_libraries $corner
read_db $build/detail_place.odb
source $platform/setRC.tcl

# Constraints without drivers, derates and case analysis. A driver would count in every arc, the top
# applies its own derates, and the top's modes need the scan arcs as well as the functional ones.
set view_sdc $build/views/view.sdc
file mkdir $build/views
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
read_sdc $view_sdc
estimate_parasitics -placement

# Timing view of this corner
write_timing_model -library_name ${top}_$corner $build/views/${top}_$corner.lib

# Abstract, written once from the slow session
if {$corner eq "slow_1p08V_125C"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
}
