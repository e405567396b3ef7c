# One corner's timing view and the abstract of a hardened level, in a session of their own so that the
# other corner's delays cannot leak into this view.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

if {[file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# The top adds its own source latency, so the view must not hold one.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).lib

# ABSTRACT
# Layers are closed over the inside of the block, and kept as drawn within 2 um of its edge so that the top's
# router can reach the pins. The abstract does not depend on the corner, so a second session may skip it.
if {![info exists ::env(VIEW_ABSTRACT)] || $::env(VIEW_ABSTRACT)} {
  write_abstract_lef -edge_detail 2 $::env(VIEW_DIR)/$::env(VIEW_NAME).lef
}
