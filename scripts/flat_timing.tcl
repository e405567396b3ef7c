set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partition_module $::env(FLAT_PARTITION_MODULE)
set failures {}

proc fail {text} {
  global failures mode corner
  lappend failures "$mode $corner: $text"
  puts "FAIL $mode $corner: $text"
}

# INPUTS
set inputs [list {*}$::env(FLAT_LEFS) {*}$::env(FLAT_LIBS) {*}$::env(FLAT_SDC) \
  $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF)]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    puts "FLAT TIMING FAIL: missing input $file"
    exit 1
  }
}

# NETLISTS
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

# Linking gives each copy a module name of its own, so the copies are found by the name's stem.
set partitions {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
  set reference [get_property $cell ref_name]
  if {$reference eq $partition_module || [string match ${partition_module}_* $reference]} {
    lappend partitions $cell
  }
}
if {[llength $partitions] == 0} {
  puts "FLAT TIMING FAIL: no instance of $partition_module in $::env(FLAT_TOP)"
  exit 1
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_PARTITION_SPEF)
}

# A driver without parasitics is timed as if it had no wire. Tie cells and inputs that drive nothing need none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set partial {}
set list ""
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
    set list missing
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
    set list partial
    continue
  }
  set pin [get_pins -quiet $line]
  if {$pin eq ""} {
    set pin [get_ports -quiet $line]
  }
  if {$list eq "" || $pin eq ""} {
    puts "FLAT TIMING FAIL: unparsed line of the parasitics annotation report: $line"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {[get_ports -quiet $line] ne ""} {
    set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
  } elseif {[string match TIE* [get_property [$pin instance] ref_name]]} {
    continue
  }
  if {[llength $loads] == 0} {
    continue
  }
  lappend $list $line
}
if {[llength $missing]} {
  fail "[llength $missing] drivers with loads have no parasitics, first [lrange $missing 0 4]"
}
if {[llength $partial]} {
  fail "[llength $partial] drivers have parasitics for part of their net only, first [lrange $partial 0 4]"
}

# CONSTRAINTS
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# WORST PATHS
set boundary [get_pins -of_objects $partitions]
set lines {}
set paths [open $::env(FLAT_PATHS) w]
puts $paths "Flat timing, mode $mode, corner $corner, [llength $partitions] copies of $partition_module, [llength $boundary] boundary pins"
close $paths
foreach {check delay} {setup max hold min} {
  foreach {scope through} [list overall {} boundary [list -through $boundary]] {
    set ends [find_timing_paths -path_delay $delay {*}$through -sort_by_slack -group_path_count 1]
    if {[llength $ends] == 0} {
      fail "$check: no $scope path"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    lappend lines [format "%-8s %-5s %-5s %-8s %8.1f ps  %s -> %s" $mode $corner $check $scope $slack $from $to]
    if {$slack < 0} {
      fail [format "%s %s: %.1f ps from %s to %s" $check $scope $slack $from $to]
    }
    set paths [open $::env(FLAT_PATHS) a]
    puts $paths "\nWorst $check path, $scope"
    close $paths
    report_checks -path_delay $delay -from [get_property $end startpoint] {*}$through -to [get_property $end endpoint] \
      -format full_clock_expanded -fields {slew capacitance} -digits 1 >> $::env(FLAT_PATHS)
  }
}
lappend lines [format "%-8s %-5s %-5s %-8s %8.1f ps total negative slack" $mode $corner setup total [total_negative_slack -max]]
lappend lines [format "%-8s %-5s %-5s %-8s %8.1f ps total negative slack" $mode $corner hold total [total_negative_slack -min]]

# REPORT
set report [open $::env(FLAT_REPORT) w]
foreach line $lines {
  puts $report $line
  puts $line
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
  puts "FLAT TIMING FAIL ([llength $failures])"
  exit 1
}
puts "FLAT TIMING PASS"
