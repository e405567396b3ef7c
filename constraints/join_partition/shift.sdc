set period 5000

# SHIFT CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The tester holds scan enable high while it shifts
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] derates.sdc]

# FUNCTIONAL PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
source [file join [file dirname [info script]] ports.sdc]

# SCAN PORTS
# Half the shift period is left outside for the tester and the top's wire from its east edge.
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports {scan_in scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_in scan_en}]
set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
