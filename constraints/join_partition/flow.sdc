set period 640

# CORE CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM MACROS
# Typical view only, so 10% as an estimate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# REFERENCE FOR PORT BUDGETS
# The flow copies this file away from its folder, so it sources nothing of its own. Budgets count from the
# mean register clock arrival once the tree is built, and from the ideal clock before.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    source /opt/signoff/sdc.tcl
    set core [at_mean_arrival clk]
} else {
    set core [list -clock clk]
}

# DISPATCH, CREDIT, CONFIGURATION AND BIST INPUTS
set inputs [get_ports {rst_n disp_valid disp_tuple disp_stream disp_bucket disp_wm disp_tick res_credit done_credit cfg_window cfg_band cfg_clear bist_start}]
set_input_delay {*}$core -max [expr {0.35 * $period}] $inputs
set_input_delay {*}$core -min 0 $inputs

# RESULT, COMPLETION, CREDIT, EVENT AND BIST OUTPUTS
set outputs [get_ports {disp_credit res_valid res_data done_valid done_count evt_stall bist_busy bist_done bist_fail bist_fail_macro}]
set_output_delay {*}$core -max [expr {0.35 * $period}] $outputs
set_output_delay {*}$core -min 0 $outputs

# SCAN PORTS
# Scan enable is left free here, unlike in the sign-off modes, so that placement and repair fix hold on the
# shift paths at the functional clock.
set_input_delay {*}$core 0 [get_ports {scan_in scan_en}]
set_output_delay {*}$core 0 [get_ports scan_out]
# scan_en changes only between shift and capture, with the shift clock's 5 ns to settle, as the scan shift
# mode times it. Held to the functional period here, its tree across the die would set setup paths that
# no mode times.
set_max_delay 5000 -from [get_ports scan_en]
