# Usage: gatesyn tools/synth.tcl TOP OUT_DIR FILE_LIST SDC [BLACKBOX ..]
set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set file_list [lindex $argv 2]
set sdc_file [lindex $argv 3]
set blackboxes [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# The slow corner sets the clock. Standard cells come first, because the first file sets the units.
# Low threshold is the main flavour; super-low logic cells serve the longest paths, within the SLVT share.
foreach vt {LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120] {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Thin and fractional cells crowd the pins, the x4 flip-flop has no scan twin, and sequential cells stay
# in the low-threshold flavour
set_dont_use {*DFF*_SL SDF*_SL DLL*_SL DHL*_SL ICG*_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFL* DHL* DLL* SDF* ICGx1* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx2p67* ICGx5p33*}
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Registers keep their names and are not merged, so that scan, equivalence and the RTL check see the same flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend sources $line
  }
}
# Modules that the floorplan fences keep their border, so that every one of their cells carries the
# instance's name in the flat netlist.
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

set box_args {}
foreach box $blackboxes {
  lappend box_args -blackbox $box
}
read_rtl -top $top {*}$box_args {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist -flat -paths $out_dir/synth.v
