set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {double([$die xMax]) / $dbu}]

# SPINE-FACING EDGE
# Every pin sits on the bottom edge within the 100 um nearest the engine's centre line, which is the east end
# in this frame. The top mirrors the copies so that the corner always faces the centre.
set begin [expr {$die_width - 100.0}]
set end [expr {$die_width - 2.0}]
set names {}
foreach bterm [$block getBTerms] {
  lappend names [$bterm getName]
}
set_io_pin_constraint -pin_names $names -region bottom:$begin-$end
