set period 640

# CORE CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan enable stays low during the March run
set_case_analysis 0 [get_ports scan_en]
# RUNBIST holds bist_start high for the whole March run
set_case_analysis 1 [get_ports bist_start]

# ENVIRONMENT
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] derates.sdc]

# FUNCTIONAL PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
source [file join [file dirname [info script]] ports.sdc]

# SCAN PORTS
# The scan ports carry data only while the chains shift, so here they are bounded by the 5 ns shift period
# alone and have no hold check.
set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_in]
set_false_path -hold -from [get_ports scan_in]
set_max_delay -ignore_clock_latency 5000 -to [get_ports scan_out]
set_false_path -hold -to [get_ports scan_out]
