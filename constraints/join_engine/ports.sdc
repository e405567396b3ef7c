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
