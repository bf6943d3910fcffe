# Lane boundary

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port groups
set link_inputs [get_ports {job_* smp_gnt smp_rvalid smp_rdata* soft_ready} -filter "direction == input"]
set link_outputs [get_ports {job_ready smp_req smp_slot* smp_addr* smp_release soft_* stat_* bist_done bist_fail*} -filter "direction == output"]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Link ports, registered on both sides, with 70% of the period for the top's wire
set link_delay [expr {0.70 * $core_period}]
set_input_delay {*}$core -max $link_delay $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max $link_delay $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# Core reset, asserted asynchronously and released through the lane's own synchronizer.
# Its path to the synchronizer is bounded by one core period and has no hold check, because the
# release is resampled by the two synchronizer stages.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Scan ports, half the period on each side
set scan_delay [expr {0.50 * $core_period}]
set_input_delay {*}$core -max $scan_delay $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $scan_delay $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs
