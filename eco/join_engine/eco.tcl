# THE ROUTED TOP
source $::env(PROJECT_DIR)/flow/common/corners.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental -allow_congestion

# QUERIES
proc um {value} {
  return [expr {round($value * 1000)}]
}

proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} { error "eco: no instance $name" }
  return $found
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "BUF*" $master] || [string match "HB*" $master]}]
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  error "eco: [$inst getName] has no output"
}

proc loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend found $term }
  }
  return $found
}

# Buffers that feed an input pin one after another, each driving nothing else, nearest the pin first
proc buffer_chain {term} {
  set chain {}
  set net [$term getNet]
  while {[llength [loads $net]] == 1 && [llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source eq "" || ![is_buffer $source]} break
    lappend chain [$source getName]
    set net [[$source findITerm A] getNet]
  }
  return $chain
}

proc remove_chain {names} {
  if {[llength $names] > 0} { remove_buffers {*}$names }
}

# Repeaters are asked for at the spine's repeater columns (x = 125, 250, 351, 430, 510, 558, 663 and 775 um),
# since the legalizer takes buffers there.
proc repeater {cell pins x y name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name]
  return [get_full_name $inst]
}

# RTL CHANGES AFTER THE FREEZE
# The layout is synthesized from the RTL as frozen, and each change after the freeze (after_freeze.patch in
# this folder) is carried into the routed database here as a change of gates, before any timing edit. The
# ECO's netlist is proved equal to the RTL as it stands, and sign-off's frozen check names what each change
# alters.
proc source_through_buffers {net} {
  set source [driver $net]
  while {$source ne "" && [is_buffer $source]} {
    set source [driver [[$source findITerm A] getNet]]
  }
  return $source
}
# Through inverters as well, for a register's QN
proc register_through_inverters {net} {
  set source [driver $net]
  while {$source ne "" && ([is_buffer $source] || [string match "INV*" [[$source getMaster] getName]])} {
    set source [driver [[$source findITerm A] getNet]]
  }
  return $source
}
set rtl_rerouted {}

# Egress: the result event register follows the handshake in reset as well. Its D input comes from one
# three-input AND of out_tvalid, out_tready and the datapath reset register's output. The reset input is
# tied high by a new tie cell beside the gate, so that the gate, its other inputs and their wires stay as
# routed: one of them is an out_tready branch that the egress queue's selects share. Only the reset net,
# which loses this load, is routed again. The register keeps its name.
set event_flop [inst {u_egress.evt_out$_SDFF_PP0_}]
set event_gate [source_through_buffers [[$event_flop findITerm D] getNet]]
if {$event_gate eq "" || ![string match "AND3x*" [[$event_gate getMaster] getName]]} {
  error "eco: the result event register's D input does not come from a three-input AND"
}
set reset_terms {}
foreach term [$event_gate getITerms] {
  if {![$term isInputSignal]} continue
  set source [register_through_inverters [$term getNet]]
  if {$source ne "" && [string match {u_rst_ctrl.dp_rst_q*} [$source getName]]} {
    lappend reset_terms $term
  }
}
if {[llength $reset_terms] != 1} {
  error "eco: [llength $reset_terms] inputs of [$event_gate getName] come from the datapath reset, expected one"
}
set reset_term [lindex $reset_terms 0]
set reset_net [$reset_term getNet]
set flavour [lindex [split [[$event_gate getMaster] getName] _] end]
set event_tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_$flavour] eco_evt_out_tie]
set tie_net [odb::dbNet_create $block eco_evt_out_high]
[$event_tie findITerm H] connect $tie_net
$reset_term disconnect
$reset_term connect $tie_net
lassign [$event_gate getLocation] gate_x gate_y
$event_tie setOrient [$event_gate getOrient]
$event_tie setLocation [expr {$gate_x + [[$event_gate getMaster] getWidth]}] $gate_y
$event_tie setPlacementStatus PLACED
puts "result event register: [$event_gate getName]/[[$reset_term getMTerm] getName] tied high, off the reset net [$reset_net getName]"
lappend rtl_rerouted $reset_net

foreach net [lsort -unique $rtl_rerouted] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# TEST MODE REPEATERS
# test_mode runs from the TAP at the east edge to both reset selects. The flow holds it constant by case
# analysis, so repair left the 777 um wire without a buffer. A repeater in each column keeps its slew under
# the limit in every mode.
# Where the flow has already buffered the wire, the four loads no longer share one net and nothing is added.
set west_loads {u_rst_ctrl.u_reset_mux_west.u_select/A u_rst_ctrl.u_reset_mux_west.u_mux/A1}
set centre_loads {u_rst_ctrl.u_reset_mux.u_select/A u_rst_ctrl.u_reset_mux.u_mux/A1}
set test_mode_nets [lsort -unique [lmap pin [concat $west_loads $centre_loads] {[[$block findITerm $pin] getNet] getName}]]
if {[llength $test_mode_nets] == 1} {
  set repeater_y 205.0
  set step 0
  foreach x {663 558 510} {
    repeater BUFx4_ASAP7_75t_L [concat $west_loads $centre_loads] $x $repeater_y eco_test_mode_$step
    incr step
  }
  foreach x {430 351 250 125} {
    repeater BUFx4_ASAP7_75t_L $west_loads $x $repeater_y eco_test_mode_$step
    incr step
  }
  puts "test_mode: $step repeaters"
} else {
  puts "test_mode: the reset selects' loads are on [llength $test_mode_nets] nets already, no repeaters added"
}

# HEAD REGISTERS TO DELAY
# out_tready reaches the head register's 256 selects with about 255 ps of its 320 ps budget, since the
# capture clock counts early at SS while the budget counts from the mean register's late arrival, and the
# pin's wire over the south-east partition takes 90 ps of it. The head register's outputs leave with time
# to spare. A head register whose input misses and whose clock arrives no later than the mean therefore
# takes its clock from one buffer after its leaf (about 20 ps), which keeps it within the port skew bound.
# They are chosen here, on the routed parasitics: the edits below leave some result outputs unrouted, and
# their head registers' output slack then read up to 117 ps below sign-off's. Even routed, the router's
# extraction reads these outputs' 200 um wires about 48 ps slower than sign-off's (out_tdata[38]: -58.2
# against -10.0 ps), so the outputs' own slack is asked to cover the buffer less that gap.
set head_buffer_ps 25.0
set head_output_gap_ps 45.0
set head_late_limit [expr {27.0 * 1.05 - $head_buffer_ps}]
set head_loads [dict create]
set head_mean 0.0
set clock_pins [all_registers -clock [get_clocks clk] -clock_pins]
foreach pin $clock_pins {
  set head_mean [expr {$head_mean + [get_property $pin arrival_max_rise] / [llength $clock_pins]}]
}
foreach pin [get_pins {u_egress.head_data*/CLK}] {
  set flop [file dirname [get_full_name $pin]]
  if {[get_property [get_pins $flop/D] slack_max] >= 0.0} continue
  if {[get_property [get_pins $flop/QN] slack_max] < $head_buffer_ps + 5.0 - $head_output_gap_ps} continue
  if {[get_property $pin arrival_max_rise] - $head_mean > $head_late_limit} continue
  set leaf [[[inst $flop] findITerm CLK] getNet]
  dict lappend head_loads [$leaf getName] $flop/CLK
}

# PORT BUFFERS
# An input that reaches logic with no buffer gets one in the spine below or above its pin (in release 1.0 two
# tuple inputs, where the flow's hold cells took the buffer's place).
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  set bare 0
  foreach term [loads $net] {
    if {![is_buffer [$term getInst]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2000.0, 151.0), 244.0)}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -location [list $x $y] -buffer_name eco_port -net_name eco_port
  puts "buffered input [$bterm getName]"
}

# RESULT OUTPUT DETOURS
# In release 1.0 out_tdata[132] ran from its register at x = 491 um west to its port buffer at 431 um and back
# east through five repeaters to the pin at 525 um. Any result output whose buffer chain reaches more than
# 40 um beyond both its source and its pin loses its repeaters, and its port buffer moves above the pin.
proc x_of {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2000.0}]
}
set detours 0
foreach bterm [$block getBTerms] {
  if {![string match "out_tdata*" [$bterm getName]]} continue
  set port_net [$bterm getNet]
  set repeaters {}
  set source [driver $port_net]
  while {$source ne "" && [is_buffer $source]} {
    lappend repeaters $source
    set source [driver [[$source findITerm A] getNet]]
  }
  if {[llength $repeaters] < 2 || $source eq ""} continue
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
  set low [expr {min($pin_x, [x_of $source]) - 40.0}]
  set high [expr {max($pin_x, [x_of $source]) + 40.0}]
  set far 0
  foreach repeater $repeaters {
    if {[x_of $repeater] < $low || [x_of $repeater] > $high} { set far 1 }
  }
  if {!$far} continue
  set port_buffer [lindex $repeaters end]
  remove_chain [lmap repeater [lrange $repeaters 0 end-1] {$repeater getName}]
  replace_cell [get_cells [$port_buffer getName]] BUFx12f_ASAP7_75t_SL
  $port_buffer setLocation [um $pin_x] [um [expr {min(max($pin_y, 150.66), 243.54)}]]
  puts "detour of [$bterm getName] removed: [llength $repeaters] buffers, the port buffer moved above its pin"
  incr detours
}
puts "result output detours: $detours"

# CAPTURE-MODE RESET PATHS
# Under test_mode the core reset comes from rst_n through the reset selects, and must reach pass_w_ready and
# the ingress registers within one core period. The flow holds test_mode constant and never saw these paths.
# The west select is fed by a new chain of strong repeaters from the reset input's first buffer.
set west_select [$block findITerm u_rst_ctrl.u_reset_mux_west.u_mux/A2]
remove_chain [buffer_chain $west_select]
set reset_fanout [driver [$west_select getNet]]
set reset_input [[lindex [loads [[$block findBTerm rst_n] getNet]] 0] getInst]
set reset_output [driver [[$block findBTerm pass_w_ready] getNet]]
set west_repeaters {}
foreach x {351 250 125} {
  lappend west_repeaters [repeater BUFx12f_ASAP7_75t_SL {u_rst_ctrl.u_reset_mux_west.u_mux/A2} $x 210.06 eco_west_reset]
}
# The chain's first repeater takes the reset straight from the input buffer, one stage earlier.
set chain_input [[$block findInst [lindex $west_repeaters 0]] findITerm A]
$chain_input disconnect
$chain_input connect [[$reset_input findITerm Y] getNet]
# The flow keeps the pass_w_ready path's cells from hold repair by dont_touch, which stays on after resizing.
proc resize {name master} {
  set inst [inst $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells $name] $master
  $inst setDoNotTouch $kept
}
resize [$reset_input getName] BUFx6f_ASAP7_75t_SL
resize [$reset_fanout getName] BUFx6f_ASAP7_75t_SL
resize u_rst_ctrl.u_reset_mux_west.u_mux AO22x2_ASAP7_75t_SL
resize [[driver [[$reset_output findITerm A] getNet]] getName] AND2x4_ASAP7_75t_SL
resize [$reset_output getName] BUFx4f_ASAP7_75t_SL

# The core reset joins the configuration handshake in one gate of u_cfg_sync, which stands in the east stage with
# the synchronizer, so the reset to the ingress ran east and back west. A copy of that gate in the centre now
# drives the ingress side, and the original keeps its local load.
set centre_select [inst u_rst_ctrl.u_reset_mux.u_mux]
set gates {}
foreach candidate [$block getInsts] {
  if {![string match "u_cfg_sync.*" [$candidate getName]] || [[$candidate getMaster] isSequential]} continue
  foreach term [$candidate getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [source_through_buffers [$term getNet]] eq $centre_select} {
      lappend gates $candidate
      break
    }
  }
}
# Of those, one drives logic outside the synchronizer: the ingress side.
proc loads_through_buffers {net} {
  set found {}
  foreach term [loads $net] {
    if {[is_buffer [$term getInst]]} {
      set found [concat $found [loads_through_buffers [[output_term [$term getInst]] getNet]]]
    } else {
      lappend found $term
    }
  }
  return $found
}
set crossing {}
foreach gate $gates {
  foreach term [loads_through_buffers [[output_term $gate] getNet]] {
    if {![string match "u_cfg_sync.*" [[$term getInst] getName]]} { lappend crossing $gate; break }
  }
}
if {[llength $crossing] != 1} { error "eco: [llength $crossing] configuration gates pass the core reset out, expected one" }
set original [lindex $crossing 0]
foreach term [$original getITerms] {
  if {[$term isInputSignal] && [source_through_buffers [$term getNet]] eq $centre_select} { set reset_term [[$term getMTerm] getName] }
}
puts "core reset joins the configuration handshake at [$original getName]/$reset_term"
set copy [odb::dbInst_create $block [$original getMaster] eco_cfg_sync_reset_gate]
set other_terms {}
foreach term [$original getITerms] {
  set name [[$term getMTerm] getName]
  if {[$term isInputSignal] && $name ne $reset_term} {
    [$copy findITerm $name] connect [$term getNet]
    lappend other_terms $name
  }
}
set centre_reset [[$block findITerm u_rst_ctrl.u_reset_mux.u_mux/Y] getNet]
set first_load [[lindex [loads $centre_reset] 0] getInst]
if {[llength [loads $centre_reset]] == 1 && [is_buffer $first_load]} {
  set centre_reset [[$first_load findITerm Y] getNet]
}
[$copy findITerm $reset_term] connect $centre_reset
set west_net [odb::dbNet_create $block eco_cfg_sync_reset]
[output_term $copy] connect $west_net
$copy setLocation [um 440] [um 201.69]
$copy setPlacementStatus PLACED
# The original's output passes local buffers to a branch point, then one chain of repeaters runs west.
set net [[output_term $original] getNet]
while {[llength [loads $net]] == 1 && [is_buffer [[lindex [loads $net] 0] getInst]]} {
  set net [[[[lindex [loads $net] 0] getInst] findITerm Y] getNet]
}
set west_load ""
foreach term [loads $net] {
  lassign [$term getAvgXY] found x y
  if {[is_buffer [$term getInst]] && ($west_load eq "" || $x < $west_x)} { set west_load $term; set west_x $x }
}
set west_chain {}
while {[is_buffer [$west_load getInst]] && [llength [loads [[[$west_load getInst] findITerm Y] getNet]]] == 1} {
  lappend west_chain [[$west_load getInst] getName]
  set west_load [lindex [loads [[[$west_load getInst] findITerm Y] getNet]] 0]
}
set ingress_inst [$west_load getInst]
set ingress_term [[$west_load getMTerm] getName]
remove_chain $west_chain
set ingress_pin [$ingress_inst findITerm $ingress_term]
$ingress_pin disconnect
$ingress_pin connect $west_net
puts "reset gate copy drives [$ingress_inst getName]/$ingress_term, [llength $west_chain] repeaters removed"
foreach term $other_terms {
  foreach x {775 663 558 510} {
    repeater BUFx6f_ASAP7_75t_SL [list eco_cfg_sync_reset_gate/$term] $x 198.0 eco_cfg_sync
  }
}

# PARTITION SCAN OUTPUTS
# A partition's scan output drives the wire to the next chain's input through the top with the partition's
# own driver, which already carries the partition's inner wire. A buffer at the partition's edge takes the
# wire wherever a load lies more than 5 um off.
foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock] || ![string match "u_partition_*" [$part getName]]} continue
  foreach term [$part getITerms] {
    if {![string match "scan_out*" [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    lassign [$term getAvgXY] found x y
    set far 0
    foreach load [$net getITerms] {
      if {$load eq $term} continue
      lassign [$load getAvgXY] found load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > 5000} { set far 1 }
    }
    if {!$far} continue
    set inside_y [expr {$y > 197640 ? $y - 1500 : $y + 1500}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [$net getName] -location [list [expr {$x / 1000.0}] [expr {$inside_y / 1000.0}]] \
      -buffer_name eco_scan_out -net_name eco_scan_out
  }
}

# PORT REGISTERS' CLOCK
# Port registers must be clocked within 32 ps of the mean clock arrival at SS. The west stage's control
# registers and the r ingress's tuple registers have come out about 35 ps ahead of it in some builds and
# 15 ps after it in others. A group whose mean arrival lies more than 25 ps ahead gets one buffer after
# each of its branch points; a delayed group that is already on time runs late and costs its paths into
# the merge. Arrivals here are late arrivals with the SDC's 5% derate, so the margin is scaled with it.
proc branch_after_gate {net} {
  while {1} {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set register_mean [mean_arrival [all_registers -clock [get_clocks clk] -clock_pins]]
set early_limit [expr {-25.0 * 1.05}]

set pass_w_pins [get_pins {u_pass_w.read_select*/CLK u_pass_w.entry_valid*/CLK u_pass_w.read_ptr*/CLK u_pass_w.write_ptr*/CLK u_pass_w.ready_q*/CLK}]
set tuple_pins [get_pins {u_ingress_r.input_tuple*/CLK}]
set delayed_nets {}
foreach {group pins} [list "west stage control" $pass_w_pins "r ingress tuple" $tuple_pins] {
  set offset [expr {[mean_arrival $pins] - $register_mean}]
  puts [format "port registers' clock: %s %+.1f ps from the mean" $group $offset]
  if {$offset >= $early_limit} continue
  if {$group eq "r ingress tuple"} {
    lappend delayed_nets [branch_after_gate [[[inst {u_ingress_r.input_tuple[0]$_DFF_P_}] findITerm CLK] getNet]]
    continue
  }
  foreach pin $pins {
    lappend delayed_nets [[[inst [file dirname [get_full_name $pin]]] findITerm CLK] getNet]
  }
}
foreach net [lsort -unique $delayed_nets] {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name eco_port_clock -net_name eco_port_clock
}
puts "port registers' clock: [llength [lsort -unique $delayed_nets]] branches delayed"

# HEAD REGISTER CLOCK
set head_delayed 0
dict for {leaf pins} $head_loads {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pins] -buffer_name eco_head_clock -net_name eco_head_clock
  incr head_delayed [llength $pins]
}
puts "head register clock: $head_delayed registers on [dict size $head_loads] leaves delayed"

# At FF the leaves of out_tvalid and prefetch_fill arrive about 33 ps after the port registers' mean. A
# stronger leaf buffer takes 4 ps off at FF and 8 ps at SS, where those inputs from out_tready have little
# to spare. Taking the leaves one level higher in the tree (30 ps earlier at SS) broke them by 98 ps.
set late_leaves {}
foreach flop {u_egress.out_tvalid$_SDFF_PP0_ u_egress.prefetch_fill[1]$_SDFF_PP0_} {
  if {[$block findInst $flop] eq "NULL"} {
    puts "no register $flop, its leaf is left"
    continue
  }
  lappend late_leaves [[driver [[[inst $flop] findITerm CLK] getNet]] getName]
}
foreach leaf [lsort -unique $late_leaves] {
  replace_cell [get_cells $leaf] BUFx16f_ASAP7_75t_L
}

# PORT HOLD CHAINS
# The flow's hold repair, timed before routing, left up to nine hold buffers after some input ports (the
# passing bus's data, about 270 ps at SS), where extracted timing at FF needs two or three, and those inputs
# then missed setup at SS. A chain of hold buffers right after an input port is cut back to what hold at FF
# needs with 12 ps to spare, wherever its setup slack is under 30 ps. The repair below mends any overshoot.
set hold_buffer_ps 14.0
set trimmed_buffers 0
set trimmed_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set chain {}
  set net [$bterm getNet]
  while {[llength [loads $net]] == 1} {
    set inst [[lindex [loads $net] 0] getInst]
    if {![is_buffer $inst] || ![string match "hold*" [$inst getName]]} break
    lappend chain [$inst getName]
    set net [[output_term $inst] getNet]
  }
  if {[llength $chain] == 0} continue
  set last [get_pins [lindex $chain end]/Y]
  set hold_slack [get_property $last slack_min]
  set setup_slack [get_property $last slack_max]
  if {$setup_slack >= 30.0} continue
  set count [expr {min([llength $chain], int(floor(($hold_slack - 12.0) / $hold_buffer_ps)))}]
  if {$count <= 0} continue
  remove_chain [lrange $chain 0 [expr {$count - 1}]]
  incr trimmed_buffers $count
  incr trimmed_ports
}
puts "port hold chains: $trimmed_buffers hold buffers taken out after $trimmed_ports inputs"

# HOLD
# The delayed port registers take their inputs' hold cells back in step.
repair_timing -hold -hold_margin 5 -skip_cell_moves

# PLACEMENT
detailed_placement
check_placement

# ROUTING
# Where a call ends with violations, the nets that they name and every net with a port pin within 10 um of
# one lose their wires and are routed again from new guides, up to three calls. At a violation beside the
# die's edge, M6 is closed for those calls in the strip of the pin row within 5 um of it. The tuple pins
# stand every 0.256 um on M7, and nets that turned west on M6 in that strip, right under their pins, left a
# short between two of them that further calls on the same wires did not clear.
proc route_to_clean {report} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set closed {}
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc $report
    set file [open $report]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^violation type} $text]
    puts "detailed route call $call: $violations violations"
    if {$violations == 0 || $call == 3} break
    set names {}
    foreach name [regexp -all -inline {net:[^ \n]+} $text] {
      lappend names [string range $name 4 end]
    }
    foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      set x1 [um $x1]
      set y1 [um $y1]
      set x2 [um $x2]
      set y2 [um $y2]
      foreach bterm [$block getBTerms] {
        if {[$bterm getNet] eq "NULL"} continue
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          if {[$box xMax] >= $x1 - [um 10.0] && [$box xMin] <= $x2 + [um 10.0] \
              && [$box yMax] >= $y1 - [um 10.0] && [$box yMin] <= $y2 + [um 10.0]} {
            lappend names [[$bterm getNet] getName]
          }
        }
      }
      if {$y2 >= [$die yMax] - [um 1.2]} {
        lappend closed [odb::dbObstruction_create $block $m6 [expr {$x1 - [um 5.0]}] [expr {[$die yMax] - [um 1.2]}] \
          [expr {$x2 + [um 5.0]}] [$die yMax]]
      } elseif {$y1 <= [$die yMin] + [um 1.2]} {
        lappend closed [odb::dbObstruction_create $block $m6 [expr {$x1 - [um 5.0]}] [$die yMin] \
          [expr {$x2 + [um 5.0]}] [expr {[$die yMin] + [um 1.2]}]]
      }
    }
    set names [lsort -unique $names]
    global_route -start_incremental -allow_congestion
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
    puts "detailed route call $call: wires of [llength $names] nets taken off, M6 closed in [llength $closed] pin strips"
  }
  foreach obstruction $closed {
    odb::dbObstruction_destroy $obstruction
  }
}

global_route -end_incremental -allow_congestion
route_to_clean $::env(ECO_DIR)/route_drc.rpt
# DANGLING BUFFERS
# The tree builder left a leaf buffer that drives nothing, whose net then has no parasitics. It goes once the
# routing is done, since taking it out before routing turned the router's result at the port pins from clean
# to 42 violations. Its input net is routed again alone, and its place is filled with plain fill cells, which
# have no M1 inside, before the decaps go in.
global_route -start_incremental -allow_congestion
set dangling {}
set rerouted {}
set plain_fill [[ord::get_db] findMaster FILLER_ASAP7_75t_L]
foreach candidate [$block getInsts] {
  if {![is_buffer $candidate]} continue
  set net [[output_term $candidate] getNet]
  if {$net ne "NULL" && ([llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0)} continue
  set name [$candidate getName]
  lappend dangling $name
  set box [$candidate getBBox]
  set x_min [$box xMin]
  set x_max [$box xMax]
  set y_min [$box yMin]
  set orient [$candidate getOrient]
  set input_net [[$candidate findITerm A] getNet]
  odb::dbInst_destroy $candidate
  if {[$input_net getWire] ne "NULL"} { odb::dbWire_destroy [$input_net getWire] }
  lappend rerouted [$input_net getName]
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  set step [$plain_fill getWidth]
  set count 0
  for {set x $x_min} {$x + $step <= $x_max} {incr x $step} {
    set fill [odb::dbInst_create $block $plain_fill eco_fill_${name}_$count]
    $fill setOrient $orient
    $fill setLocation $x $y_min
    $fill setPlacementStatus FIRM
    incr count
  }
}
puts "removed [llength $dangling] buffers that drive nothing: $dangling"
global_route -end_incremental -allow_congestion
route_to_clean $::env(ECO_DIR)/route_drc_dangling.rpt
filler_placement [list {*}$::env(FILL_CELLS)]
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# OUTPUTS
write_db $::env(ECO_DIR)/eco.odb
write_def $::env(ECO_DIR)/final.def
# The netlist leaves out the cells that have no signal pins (taps, fill and decap), as the flow's does.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} { set signal 1 }
    }
    if {!$signal} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $::env(ECO_DIR)/final.v
write_sdc $::env(ECO_DIR)/final.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/final.spef
report_worst_slack -max
report_worst_slack -min
