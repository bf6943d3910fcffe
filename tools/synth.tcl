# Synthesis script

# Arguments from tools.mk
lassign $argv top sdc out
set threads $::env(THREADS)
set_thread_count $threads

# Slow corner first, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Cells kept out of synthesis: scan flops and the test-enabled gate come later or by hand,
# latches and clock gates only through their wrappers, and no three-state, fill or probe cells
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers keep their names and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
    read_rtl -blackbox $module
}
read_rtl -top $top -include rtl/common $::env(SYNTH_FILES)

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc

# Build
file mkdir $out
synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
