set period 640

# CORE CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Capture holds scan enable low
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] derates.sdc]

# FUNCTIONAL PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
source [file join [file dirname [info script]] ports.sdc]

# SCAN PORTS
# The chains are only shifted in shift mode, so the scan ports get the whole cycle here.
set_input_delay {*}$core 0 [get_ports {scan_in scan_en}]
set_output_delay {*}$core 0 [get_ports scan_out]
