set core_period 640
set fabric_period 1000
set test_period 20000

# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# FABRIC CLOCK
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# TEST CLOCK
create_clock -name tck -period $test_period [get_ports tck]
set_clock_uncertainty -setup 600 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# MODE
# Capture holds scan enable low
set_case_analysis 0 [get_ports scan_en]
# INTSCAN is the current instruction through capture. QN low on the decode flop is test_mode high.
set_case_analysis 0 [get_pins u_jtag_tap.test_mode_q*/QN]

# ENVIRONMENT
source [file join [file dirname [info script]] drivers.sdc]
source [file join [file dirname [info script]] derates.sdc]

# FUNCTIONAL PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set test [at_mean_arrival tck]
source [file join [file dirname [info script]] ports.sdc]

# SCAN PORTS
# The scan ports carry data only while the chains shift, so here they are bounded by the 5 ns shift period
# alone and have no hold check.
set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_in]
set_false_path -hold -from [get_ports scan_in]
set_max_delay -ignore_clock_latency 5000 -to [get_ports scan_out]
set_false_path -hold -to [get_ports scan_out]

# CLOCK CROSSINGS
source [file join [file dirname [info script]] fabric_crossings.sdc]
source [file join [file dirname [info script]] tap_crossings.sdc]
