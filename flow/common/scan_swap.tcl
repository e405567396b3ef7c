# SCAN FLOP SWAP
# Every rising-edge flip-flop of the scanned clocks becomes the scan flop of the same drive and flavour. The
# new flop keeps the old one's name and nets. SI is tied to its own D until the chains are stitched after
# global placement, so that no input floats in between.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

source $::env(PROJECT_DIR)/flow/common/scan_procs.tcl

set scanned_clocks $::env(SCAN_CLOCKS)
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {[lsearch -exact $scanned_clocks $clock] < 0} {
    incr skipped
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $connections D]
  incr swapped
}
puts "scan swap: $swapped flip-flops swapped, $skipped left out (clocks other than $scanned_clocks)"
