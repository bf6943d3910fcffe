# Test and BIST state registers

# TAP register outputs that set test mode and start the BIST
set test_mode_pin [get_pins {u_tap.test_mode$_DFF_PN0_/Q}]
set bist_en_pin [get_pins {u_tap.bist_en$_DFF_PN0_/Q}]

# The BIST enable after its synchronizer, which starts the engines and switches the macros and lanes
set bist_run_pin [get_pins {u_mbist.bist_run$_DFF_PN0_/Q}]
