# CLOCK PORT
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]

# DATA PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# A repeater input of the top and about 20 um of wire to it
set_load 4 [all_outputs]
