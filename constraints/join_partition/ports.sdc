# DISPATCH, CREDIT, CONFIGURATION AND BIST INPUTS
# Each comes from a top register: its clock-to-output, the wire to the pin and the skew between the two trees
set inputs [get_ports {rst_n disp_valid disp_tuple disp_stream disp_bucket disp_wm disp_tick res_credit done_credit cfg_window cfg_band cfg_clear bist_start}]
set_input_delay {*}$core -max [expr {0.35 * $period}] $inputs
set_input_delay {*}$core -min 0 $inputs

# RESULT, COMPLETION, CREDIT, EVENT AND BIST OUTPUTS
# Each goes to a top register: the wire from the pin, its setup and the skew between the two trees
set outputs [get_ports {disp_credit res_valid res_data done_valid done_count evt_stall bist_busy bist_done bist_fail bist_fail_macro}]
set_output_delay {*}$core -max [expr {0.35 * $period}] $outputs
set_output_delay {*}$core -min 0 $outputs
