set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# LANE PAIRS
# Lane k's S-window SRAM (MY, pins on its right edge) and R-window SRAM (R0, pins on its left edge) face each
# other across one channel, which carries the shared write data and the read multiplexer.
# The channels share the whole width, rounded down to sites.
set sram_width 16.72
set sram_height 84.0
set pair_channel [expr {floor(($die_width / 8.0 - 2 * $sram_width) / 0.054) * 0.054}]
set pair_pitch [expr {2 * $sram_width + $pair_channel}]
set row_width [expr {8 * $pair_pitch}]
set row_x [expr {round(($die_width - $row_width) / 2.0 / 0.054) * 0.054}]
set row_y [expr {$die_height - $sram_height}]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    if {![regexp {g_lane\\?\[([0-9]+)} $name -> lane]} {
      error "no lane index in $name"
    }
    set x0 [expr {$row_x + $lane * $pair_pitch}]
    if {[string match *u_ram_s* $name]} {
      place_macro -macro_name $name -location [list $x0 $row_y] -orientation MY
    } else {
      place_macro -macro_name $name -location [list [expr {$x0 + $sram_width + $pair_channel}] $row_y] -orientation R0
    }
  }
}

# RESULT QUEUE
# The four result-queue SRAMs stand in a row in the logic band, west of the output pins, with their pins
# facing the logic.
set queue_width 8.36
set queue_pitch [expr {$queue_width + 6.0}]
set queue_x [expr {$die_width - 110.0}]
set queue_y 20.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeregfile_64x64"} {
    if {![regexp {g_ram\\?\[([0-9]+)} $name -> slice]} {
      error "no slice index in $name"
    }
    place_macro -macro_name $name -location [list [expr {$queue_x + $slice * $queue_pitch}] $queue_y] -orientation R0
  }
}
