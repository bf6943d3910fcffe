# Top boundary drivers and loads

# Every port, clocks included, driven by a four-fold buffer and loaded with 20 fF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]
set fe [at_mean_arrival clk_fe]
set jtag [at_mean_arrival tck]
