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

# The placed trunk is built only when FRC_CLOCK_TRUNK is 1, because it cost about 10,000 more hold
# buffers than the tree builder's own tree from the port.
if {[info exists ::env(FRC_CLOCK_TRUNK)] && $::env(FRC_CLOCK_TRUNK) eq "1"} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
}
