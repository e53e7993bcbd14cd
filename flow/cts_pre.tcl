# clock wires are estimated on M5, whose resistance is about a third of the platform's figure
set_wire_rc -clock -layer M5

# take the SRAM clock pins off the clock net, so that the tree builder makes no macro tree
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $::sram_clock_pins] SRAM clock pins held back from the tree"

# the placed trunk, unless FRC_CLOCK_TRUNK is 0, which leaves the whole tree to the tree builder
if {[info exists ::env(FRC_CLOCK_TRUNK)] && $::env(FRC_CLOCK_TRUNK) eq "1"} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
}
