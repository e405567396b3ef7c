# CLOCK PORTS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk hclk tck}]

# DATA PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# A neighbour's repeater input and about 20 um of wire
set_load 4 [all_outputs]
