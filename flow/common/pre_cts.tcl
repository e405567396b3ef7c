source $::env(PROJECT_DIR)/flow/common/fence_members.tcl

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, clocked well ahead of their registers. Their
# clock pins are taken off here and hung on the nearest register leaf after the tree is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match fake* [$master getName]]} {
    continue
  }
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
