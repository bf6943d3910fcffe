# Bank read data

# Limit the read-data load of the 1024x64 to the kit's 0.064 pF. The platform's Liberty copy states
# 6.4e-14 pF there, a unit slip that no wire meets.
set_max_capacitance 0.064 [get_pins u_bank*.u_macro/A_DOUT*]
