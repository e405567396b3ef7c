set block [ord::get_db_block]
set part_width $::env(PART_WIDTH)
set part_height $::env(PART_HEIGHT)
set channel $::env(CHANNEL_WIDTH)
set spine $::env(SPINE_HEIGHT)
set die_height [expr {2 * $part_height + $spine}]
set centre [expr {$part_width + $channel / 2.0}]
set spine_bottom [expr {$part_height + 1.0}]
set spine_top [expr {$part_height + $spine - 1.0}]

proc ports {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# The edge over the partitions offers pin slots on M7 only, and the automatic pin placer finds few of
# them there, so these rows are placed here: one pin every four M7 tracks, stepping over the M7 supply
# straps of the grid (pitch 10.8 um from 2.0 um, two straps of 0.544 um with 0.608 um between them).
# Each pin runs 1 um into the die along its track. The default pin, 70 nm long, was reached by a via from
# M6, which lies in the partition's obstruction there (shorts and cut-spacing faults at the pins).
# A pin also keeps 0.35 um from the next strap to its east. Nearer, its wire can't run beside the strap for
# the partition's length: global route turned it along the edge, where the partition leaves no horizontal
# track, and the router dropped it onto the partition's M6 strap (shorts).
proc place_row {names y x_start step} {
  set x $x_start
  foreach name $names {
    while {1} {
      set phase [expr {fmod($x - 1.8 + 1000.0 * 10.8, 10.8)}]
      if {$phase > 2.1 && $phase < 10.8 + 0.2 - 0.35 - 0.016} {
        break
      }
      set x [expr {$x + $step}]
    }
    place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size {0.032 1.0} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# NORTH
# Tuples enter over the ingress bay, R west of S, and run down over the north-west partition on M7. The
# clock and reset enter beside the centre line. A row of pins, one every four tracks, spans about 1.25
# steps a pin with the straps stepped over.
set group_centre [expr {2.0 + 4 * (6.76 + 8.36) / 2.0}]
set ingress_centre [expr {$::env(INGRESS_BAY_X) + $group_centre}]
set egress_centre [expr {$::env(EGRESS_BAY_X) + $group_centre}]
set step 0.256
place_row {clk rst_n} $die_height [expr {$centre - $step}] $step
set in_r [ports $block in_r_*]
place_row $in_r $die_height [expr {$ingress_centre - 1.25 * $step * [llength $in_r]}] $step
place_row [ports $block in_s_*] $die_height $ingress_centre $step

# SOUTH
# Results leave under the egress bay, one pin every eight tracks. At four, the router's drops from the pins
# to M6 broke the cut spacing at the edge. The handshake pins stand in the middle of the row, right under
# the egress control registers: out_tready reaches the head register's 256 selects and must climb over the
# south-east partition, so a pin at the row's end cost its input path about 80 um of wire.
set data [ports $block out_tdata*]
set out [concat [lrange $data 0 127] [list out_tready out_tvalid] [lrange $data 128 end]]
set out_step [expr {2 * $step}]
place_row $out 0.0 [expr {$egress_centre - 1.25 * $out_step * [llength $out] / 2.0}] $out_step

# WEST AND EAST
# The passing bus enters and leaves within the spine; the fabric, test and scan pins share the east edge.
set_io_pin_constraint -pin_names [ports $block pass_w_*] -region left:$spine_bottom-$spine_top
set east {}
foreach pattern {pass_e_* ahb_* jtag_* scan_* hclk hresetn tck trst_n} {
  set east [concat $east [ports $block $pattern]]
}
set_io_pin_constraint -pin_names $east -region right:$spine_bottom-$spine_top

