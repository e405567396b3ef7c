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

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk hclk tck}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM MACROS
# Typical view only, so 10% as an estimate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# REFERENCE FOR PORT BUDGETS
# The flow copies this file away from its folder, so it sources nothing of its own. Budgets count from the
# mean register clock arrival once the tree is built, and from the ideal clocks before.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    source /opt/signoff/sdc.tcl
    set core [at_mean_arrival clk]
    set fabric [at_mean_arrival hclk]
    set test [at_mean_arrival tck]
} else {
    set core [list -clock clk]
    set fabric [list -clock hclk]
    set test [list -clock tck]
}

# TUPLE INGRESS
set ingress_inputs [get_ports {in_r_tdata in_r_tvalid in_s_tdata in_s_tvalid}]
set ingress_outputs [get_ports {in_r_tready in_s_tready}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max [expr {0.45 * $core_period}] $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# RESULT EGRESS
set egress_inputs [get_ports out_tready]
set egress_outputs [get_ports {out_tdata out_tvalid}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $egress_inputs
set_input_delay {*}$core -min 0 $egress_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# PASSING BUS
set passing_inputs [get_ports {pass_w_data pass_w_valid pass_e_ready}]
set passing_outputs [get_ports {pass_w_ready pass_e_data pass_e_valid}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $passing_inputs
set_input_delay {*}$core -min 0 $passing_inputs
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $passing_outputs
set_output_delay {*}$core -min 0 $passing_outputs

# AHB-LITE
# hresetn is released synchronously to hclk, as AHB defines it, and is timed like the other inputs.
set fabric_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp}]
set_input_delay {*}$fabric -max [expr {0.55 * $fabric_period}] $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max [expr {0.55 * $fabric_period}] $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# TAP
set_input_delay {*}$test -max [expr {0.50 * $test_period}] [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$test -min 0 [get_ports {jtag_tms jtag_tdi}]
# TDO leaves a falling-edge flop, as IEEE 1149.1 requires, so its budget counts from the falling edge.
# Counted from the rising edge, the half period outside would leave the flop no time at all.
set_output_delay {*}$test -clock_fall -max [expr {0.50 * $test_period}] [get_ports jtag_tdo]
set_output_delay {*}$test -clock_fall -min 0 [get_ports jtag_tdo]

# ASYNCHRONOUS RESETS
# rst_n is asynchronous at the pin. Its synchronizer, and under test_mode the bypass to the core registers,
# must see it within one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# trst_n clears the TAP flops asynchronously. Half a TCK period bounds its release at the flops of both edges.
set_max_delay -ignore_clock_latency [expr {0.50 * $test_period}] -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# SCAN PORTS
# Scan enable is left free here, unlike in the sign-off modes, so that placement and repair fix hold on the
# shift paths at the functional clocks.
# test_mode only switches the core reset from its synchronizer to the rst_n pin for scan. Left free, it lets
# the pin reach every reset input under a one-period bound, which no mode times, so the flow holds it low.
set_case_analysis 1 [get_pins u_jtag_tap.test_mode_q*/QN]
set_input_delay {*}$core 0 [get_ports {scan_in scan_en}]
set_output_delay {*}$core 0 [get_ports scan_out]
# scan_en changes only between shift and capture, with the shift clock's 5 ns to settle, as the scan shift
# mode times it. Held to the functional period here, its tree across the die would set setup paths that
# no mode times.
set_max_delay 5000 -from [get_ports scan_en]
# The partitions' chains reach scan_out[71:8] through the top; those outputs carry data only in shift.
set_max_delay 5000 -to [get_ports scan_out]
# scan_in likewise carries data only in shift, into the top's chains and straight on to the partitions'
# chain inputs, and the functional sign-off mode bounds it by the shift period. Held to the functional
# period here, the wire to the partitions' pins failed setup at about -100 ps.
set_max_delay 5000 -from [get_ports scan_in]

# FABRIC AND CORE
# cfg_sync passes requests and acknowledges through two-flop synchronizers and holds the transfer and snapshot
# data while they cross. One period of the receiving clock bounds the spread between data and request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $fabric_period -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# TAP AND CORE
# The BIST request enters mbist_ctrl through a synchronizer. One core period bounds it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The BIST result is captured behind its synchronized done bit and is steady while done is set.
# One TCK period bounds the spread.
set_max_delay -ignore_clock_latency $test_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
