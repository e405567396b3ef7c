set block [ord::get_db_block]
set part_width $::env(PART_WIDTH)
set part_height $::env(PART_HEIGHT)
set channel $::env(CHANNEL_WIDTH)
set spine $::env(SPINE_HEIGHT)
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
  return $names
}

# NORTH
# Tuples enter beside the centre line and run down over the north partitions on M7 to the ingress buffers.
set_io_pin_constraint -pin_names {clk rst_n} -region top:[expr {$centre - 2.0}]-[expr {$centre + 2.0}]
set_io_pin_constraint -pin_names [ports $block in_r_*] -region top:[expr {$centre - 80.0}]-[expr {$centre - 3.0}]
set_io_pin_constraint -pin_names [ports $block in_s_*] -region top:[expr {$centre + 3.0}]-[expr {$centre + 80.0}]

# SOUTH
set_io_pin_constraint -pin_names [ports $block out_*] -region bottom:[expr {$centre - 60.0}]-[expr {$centre + 60.0}]

# WEST AND EAST
# The passing bus enters and leaves within the spine; the fabric, test and scan pins share the east edge.
set_io_pin_constraint -pin_names [ports $block pass_w_*] -region left:$spine_bottom-$spine_top
set east {}
foreach pattern {pass_e_* ahb_* jtag_* scan_* hclk hresetn tck trst_n} {
  set east [concat $east [ports $block $pattern]]
}
set_io_pin_constraint -pin_names $east -region right:$spine_bottom-$spine_top
