# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM joins the leaf net nearest to its clock pin among the ungated leaves of the tree it came from.
set block [ord::get_db_block]

proc clock_leaves {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaves_by_root [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  if {![dict exists $leaves_by_root $root]} {
    dict set leaves_by_root $root [clock_leaves $root]
  }
  set leaves [dict get $leaves_by_root $root]
  if {[llength $leaves] == 0} {
    error "no register leaf on the tree of $root"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
  }
  set best ""
  set best_distance -1
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set distance 1000000000
    } else {
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "SRAM clock [[$iterm getInst] getName] on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# CONSTRAINTS WITH THE TREE
# Port budgets count from the registers' mean clock arrival once the tree exists, so the constraints are read
# again. The flow has dropped its own SDC variable by this stage.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR AFTER THE TREE
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
