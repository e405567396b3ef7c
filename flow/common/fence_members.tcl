# FENCE MEMBERSHIP OF REPAIR BUFFERS
# Buffers that repair adds belong to no group, and the detailed placer keeps cells that are not members out
# of a fence. A buffer that repair drops inside a fence then has nowhere near to go: legalization failed
# (DPL-0036), or moved the passing bus's repeaters out of the SRAM bays into a 2 um column. Before each
# detailed placement such cells join the fence they lie in.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] != 1} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence x1 y1 x2 y2 group
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "join_fences: $joined cells joined the fence they lie in"
}

if {[info commands detailed_placement_unfenced] eq ""} {
  rename detailed_placement detailed_placement_unfenced
  proc detailed_placement {args} {
    join_fences
    detailed_placement_unfenced {*}$args
  }
}
