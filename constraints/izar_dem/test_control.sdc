# Test and BIST state registers

# TAP register outputs that set test mode and start the BIST. Synthesis appends the register's kind
# to its name, so the name is matched up to that suffix.
set test_mode_pin [get_pins {u_tap.test_mode$*/Q}]
set bist_en_pin [get_pins {u_tap.bist_en$*/Q}]

# The BIST enable after its synchronizer, which starts the engines and switches the macros and lanes
set bist_run_pin [get_pins {u_mbist.bist_run$*/Q}]
