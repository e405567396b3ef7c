set block [ord::get_db_block]
set part_width $::env(PART_WIDTH)
set part_height $::env(PART_HEIGHT)
set channel $::env(CHANNEL_WIDTH)
set spine $::env(SPINE_HEIGHT)
set die_width [expr {2 * $part_width + $channel}]
set die_height [expr {2 * $part_height + $spine}]
set centre [expr {$die_width / 2.0}]
set spine_bottom $part_height
set spine_top [expr {$part_height + $spine}]

# PARTITIONS
# One layout in four orientations, so that every copy's pin corner faces the spine and the centre line.
place_macro -macro_name u_partition_0 -location [list 0 $spine_top] -orientation R0
place_macro -macro_name u_partition_1 -location [list [expr {$part_width + $channel}] $spine_top] -orientation MY
place_macro -macro_name u_partition_2 -location [list 0 0] -orientation MX
place_macro -macro_name u_partition_3 -location [list [expr {$part_width + $channel}] 0] -orientation R180

# SPINE SRAMS
# Each group of four is two facing pairs. The ingress group hangs from the spine's top edge just west of
# the north channel, where the tuples come down; the egress group stands on its bottom edge just east of
# the south channel, where the results leave. They lie under the partitions' pin corners, whose pins are
# on M5 above the SRAMs' blocked layers.
set sram_width 8.36
set sram_height 33.6
set pair_channel 6.0
set group_width [expr {4 * $sram_width + 2 * $pair_channel + 2.0}]

proc place_group {names x0 y0} {
  set sram_width 8.36
  set pair_channel 6.0
  set offsets [list 0.0 [expr {$sram_width + $pair_channel}] [expr {2 * $sram_width + $pair_channel + 2.0}] [expr {3 * $sram_width + 2 * $pair_channel + 2.0}]]
  set orientations {MY R0 MY R0}
  foreach name $names offset $offsets orientation $orientations {
    place_macro -macro_name $name -location [list [expr {$x0 + $offset}] $y0] -orientation $orientation
  }
}

set ingress {}
set egress {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set name [$inst getName]
  if {[string match *ingress* $name]} {
    lappend ingress $name
  } elseif {[string match *egress* $name]} {
    lappend egress $name
  } else {
    error "unexpected SRAM $name"
  }
}
if {[llength $ingress] != 4 || [llength $egress] != 4} {
  error "expected four ingress and four egress SRAMs"
}
set ingress_x [expr {$centre - 2.0 - $group_width}]
set egress_x [expr {$centre + 2.0}]
place_group [lsort -dictionary $ingress] $ingress_x [expr {$spine_top - $sram_height - 1.0}]
place_group [lsort -dictionary $egress] $egress_x [expr {$spine_bottom + 1.0}]

# CHANNELS
# The channels between the copies carry wires only.
create_blockage -region [list $part_width 0 [expr {$part_width + $channel}] $part_height]
create_blockage -region [list $part_width $spine_top [expr {$part_width + $channel}] $die_height]

# SPINE LOGIC REGIONS
# The top's cells fill three regions of the spine: a central one around the centre line (merge, hash,
# dispatch, egress merge and both SRAM groups), a column at the west edge for the passing bus's first
# stage, and a band at the east edge for its last stage, the AHB, TAP and BIST logic. The rest of the spine
# is the passing-bus corridor and carries wires only, so hard blockages keep cells out and the regions
# fill to the planned utilization.
set centre_half $::env(LOGIC_CENTRE_HALF_WIDTH)
set west_width $::env(LOGIC_WEST_WIDTH)
set east_width $::env(LOGIC_EAST_WIDTH)
create_blockage -region [list $west_width $spine_bottom [expr {$centre - $centre_half}] $spine_top]
create_blockage -region [list [expr {$centre + $centre_half}] $spine_bottom [expr {$die_width - $east_width}] $spine_top]
