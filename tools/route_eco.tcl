source $::env(PROJECT_DIR)/flow/common/fence_members.tcl
# ROUTED TIMING REPAIR
# Rounds of setup, hold and limit repair on extracted parasitics of the routed design, each routed again and
# kept only where it gains. The margins cover the gap between the flow's extraction and sign-off's.
repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES)" -setup_margin 5 -hold_margin 5
