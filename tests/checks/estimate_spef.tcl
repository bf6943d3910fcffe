# Estimated parasitics for the flat timing test

# Read the placed level, its macros and blocks
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $env(ESTIMATE_MACROS) {
    read_lef $srams/lef/$macro.lef
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}
foreach view $env(ESTIMATE_BLOCKS) {
    read_lef $view.lef
    read_liberty ${view}_slow_1p08V_125C.lib
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $env(ESTIMATE_DEF)

# Estimate from placement and write
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $env(ESTIMATE_SPEF)
puts "estimate: wrote $env(ESTIMATE_SPEF)"
