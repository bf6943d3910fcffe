# Timing of a level by its hand-off constraints

source flow/common.tcl
set mode $::env(MODE)

# Read sign-off's layout, the delivered constraints and sign-off's parasitics at this corner
read_corner_libraries $corner
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Report the worst setup and hold slack, for comparison with sign-off's
puts [format "timing: %s %s setup %.4f hold %.4f" $mode $corner [worst_slack -max] [worst_slack -min]]
