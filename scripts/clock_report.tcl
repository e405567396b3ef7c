set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set partition_module $::env(CLOCK_PARTITION_MODULE)
set failures {}

proc fail {text} {
  global failures mode corner
  lappend failures "$mode $corner: $text"
  puts "FAIL $mode $corner: $text"
}

# INPUTS
set inputs [list $::env(CLOCK_DB) {*}$::env(CLOCK_LIBS) {*}$::env(CLOCK_SDC) $::env(CLOCK_SPEF)]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    puts "CLOCK REPORT FAIL: missing input $file"
    exit 1
  }
}

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)

# CLOCK-PATH SLEW LIMITS
# Every set_max_transition -clock_path that the constraints make is recorded on its way through, so that the
# limit checked here is the one the constraints give, however they compute it.
set slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global slew_limits
  sdc_set_max_transition {*}$args
  if {"-clock_path" ni $args} {
    return
  }
  set values [lsearch -all -inline -not -regexp $args {^-}]
  lassign $values limit objects
  foreach object $objects {
    set clocks [expr {[string match *_p_Clock $object] ? [list $object] : [get_clocks -quiet $object]}]
    foreach clock $clocks {
      set name [get_name $clock]
      if {![dict exists $slew_limits $name] || $limit < [dict get $slew_limits $name]} {
        dict set slew_limits $name $limit
      }
    }
  }
}

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# TREE TRACE
# From the clock's source through every cell that passes the clock on, to the pins where it stops.
proc trace_tree {clock} {
  set tree_pins {}
  set sinks {}
  set cells {}
  set frontier {}
  foreach source [get_property $clock sources] {
    lappend tree_pins $source
    lappend frontier [get_nets -of_objects $source]
  }
  set seen [dict create]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      lappend tree_pins $pin
      set cell [$pin instance]
      set outputs {}
      foreach other [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $other]} {
          lappend outputs $other
        }
      }
      if {[llength $outputs] == 0} {
        lappend sinks $pin
        continue
      }
      lappend cells $cell
      foreach output $outputs {
        lappend tree_pins $output
        lappend frontier [get_nets -of_objects $output]
      }
    }
  }
  return [list $tree_pins $sinks [lsort -unique $cells]]
}

# Drivers without parasitics, which would time their nets as if they had no wire
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    dict set unannotated $line 1
  }
}

proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return {}
  }
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $min $max $mean]
}

proc known {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# MEASUREMENTS
set lines {}
set clocks [get_clocks -quiet *]
if {[llength $clocks] == 0} {
  fail "the constraints define no clock"
}
foreach clock $clocks {
  set name [get_name $clock]
  if {[get_property $clock is_virtual]} {
    continue
  }
  lassign [trace_tree $clock] tree_pins sinks cells
  set rise_edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]

  set buffers 0
  set inverters 0
  set gates 0
  foreach cell $cells {
    if {[get_property $cell is_buffer]} {
      incr buffers
    } elseif {[get_property $cell is_inverter]} {
      incr inverters
    } elseif {[get_property $cell is_clock_gate]} {
      incr gates
    }
  }
  if {[llength $sinks] == 0} {
    fail "$name reaches no clock pin"
    continue
  }
  # One inverter alone serves a falling-edge register and is no tree
  if {$buffers == 0 && $inverters < 2} {
    fail "$name has no clock tree: [llength $sinks] clock pins hang on its source net without a buffer"
    continue
  }

  set bare {}
  foreach pin $tree_pins {
    if {[get_property $pin direction] ne "input" && [dict exists $unannotated [get_full_name $pin]]} {
      lappend bare [get_full_name $pin]
    }
  }
  if {[llength $bare]} {
    fail "$name: [llength $bare] tree nets have no parasitics, first [lrange $bare 0 4]"
  }

  # Insertion delay of each sink at its active edge
  set falling [dict create]
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }
  set registers [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set groups [dict create registers {} srams {} partitions {} other {}]
  set unclocked 0
  foreach pin $sinks {
    set pin_name [get_full_name $pin]
    set cell [$pin instance]
    if {[get_property $cell ref_name] eq $partition_module} {
      set group partitions
    } elseif {[get_property $cell is_memory]} {
      set group srams
    } elseif {[dict exists $registers $pin_name]} {
      set group registers
    } else {
      set group other
    }
    # A register on the falling edge may be a rising-edge flop behind an inverter, so the pin's later
    # transition is the one that the falling source edge starts, whichever way it goes. The insertion
    # delay is taken midway between the early and the late arrival, as the port budgets take it.
    set arrivals {}
    foreach side {min max} {
      set rise [get_property $pin arrival_${side}_rise]
      set fall [get_property $pin arrival_${side}_fall]
      if {![known $rise] || ![known $fall]} {
        break
      }
      if {[dict exists $falling $pin_name]} {
        lappend arrivals [expr {max($rise, $fall) - $fall_edge}]
      } else {
        lappend arrivals [expr {min($rise, $fall) - $rise_edge}]
      }
    }
    if {[llength $arrivals] < 2} {
      incr unclocked
      continue
    }
    dict lappend groups $group [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2.0}]
  }

  if {[llength [concat {*}[dict values $groups]]] == 0} {
    fail "$name: none of its [llength $sinks] clock pins has a clock arrival"
    continue
  }
  foreach group {registers srams partitions} {
    set values [stats [dict get $groups $group]]
    if {$values eq ""} {
      continue
    }
    lassign $values count min max mean
    lappend lines [format "%-6s %-8s %-5s %-10s %6d pins  insertion min %6.1f  max %6.1f  mean %6.1f ps  skew %6.1f ps" \
      $name $mode $corner $group $count $min $max $mean [expr {$max - $min}]]
  }
  if {[llength [dict get $groups other]]} {
    lappend lines [format "%-6s %-8s %-5s %-10s %6d pins that are no register, SRAM or partition clock pin" \
      $name $mode $corner other [llength [dict get $groups other]]]
  }
  if {$unclocked} {
    lappend lines [format "%-6s %-8s %-5s %-10s %6d pins see no edge of the clock in this mode" $name $mode $corner unclocked $unclocked]
  }

  # Skew between registers that share a path. A partition's timing view holds the latency of its own tree,
  # which would otherwise read as skew at its clock pin.
  foreach side {setup hold} {
    with_output_to_variable text [list report_clock_skew -$side -clocks $clock -include_internal_latency -digits 2]
    set skew ""
    regexp -line "^\\s*(-?\[0-9.\]+) $side skew\\s*$" $text -> skew
    if {$skew eq ""} {
      if {[string trim $text] ne ""} {
        fail "$name: unparsed $side skew report: [string range [string trim $text] 0 200]"
      } else {
        lappend lines [format "%-6s %-8s %-5s %-10s no register pairs" $name $mode $corner "$side-skew"]
      }
    } else {
      lappend lines [format "%-6s %-8s %-5s %-10s %6.1f ps between launch and capture, with uncertainty, CRPR and latency inside macros" \
        $name $mode $corner "$side-skew" $skew]
    }
  }

  # Slew at every pin of the tree
  set worst -1.0
  set worst_pin ""
  set over {}
  set limit [expr {[dict exists $slew_limits $name] ? [dict get $slew_limits $name] : ""}]
  foreach pin [lsort -unique $tree_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {![known $slew]} {
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over [list $slew [get_full_name $pin]]
    }
  }
  if {$worst < 0} {
    fail "$name: no slew on any of its [llength $tree_pins] tree pins"
    continue
  }
  set bound [expr {$limit eq "" ? "no clock-path limit in the constraints" : [format "limit %.1f ps" $limit]}]
  lappend lines [format "%-6s %-8s %-5s %-10s %6d pins  %d buffers, %d inverters, %d clock gates  worst slew %.1f ps at %s, %s" \
    $name $mode $corner tree [llength [lsort -unique $tree_pins]] $buffers $inverters $gates $worst $worst_pin $bound]
  if {[llength $over]} {
    set over [lsort -real -decreasing -index 0 $over]
    fail [format "%s: %d clock-tree pins over the %.1f ps clock-path slew limit, worst %.1f ps at %s" \
      $name [llength $over] $limit {*}[lindex $over 0]]
  }
}

# REPORT
set report [open $::env(CLOCK_REPORT) w]
foreach line $lines {
  puts $report $line
  puts $line
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
  puts "CLOCK REPORT FAIL ([llength $failures])"
  exit 1
}
puts "CLOCK REPORT PASS"
