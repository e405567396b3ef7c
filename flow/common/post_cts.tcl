# SCAN CHAINS BY LEAF
if {[info exists ::env(SCAN_ORDER_BY_LEAF)] && $::env(SCAN_ORDER_BY_LEAF)} {
  source $::env(PROJECT_DIR)/flow/common/scan_restitch_cts.tcl
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, driven from the net that feeds the nearest
# ungated leaf buffer of the tree it came from. Its clock then arrives with the registers' rather than
# after a long leaf wire.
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
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_index 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  if {![dict exists $leaves_by_root $root]} {
    dict set leaves_by_root $root [clock_leaves $root]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
  }
  set best ""
  set best_distance -1
  foreach net [dict get $leaves_by_root $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no buffered register leaf on the tree of $root"
  }
  set feed [[[$best getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "SRAM clock [[$iterm getInst] getName] [[$iterm getMTerm] getName] from [$feed getName] by clkbuf_sram_$sram_index"
  incr sram_index
}
detailed_placement

# CONSTRAINTS WITH THE TREE
# Port budgets count from the registers' mean clock arrival once the tree exists, so the constraints are read
# again. The flow has dropped its own SDC variable by this stage.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# NEW CHAIN WIRES
# A restitched chain hop between two subtrees, and a chain end back to its port, can be a long wire that
# placement never buffered.
if {[info exists ::env(SCAN_ORDER_BY_LEAF)] && $::env(SCAN_ORDER_BY_LEAF)} {
  repair_design
  detailed_placement
  estimate_parasitics -placement
}

# TIMING REPAIR AFTER THE TREE
# Where the chains keep their placement order, shift paths between neighbouring leaves need many small hold
# buffers, more than the default share.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
