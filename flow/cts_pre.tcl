# clock wires are estimated on M5, whose resistance is about a third of the platform's figure
set_wire_rc -clock -layer M5

# Each SRAM clock pin is driven by a clock gate beside it. The gates' clock inputs are taken off the clock
# net, so that the tree builder makes no macro tree for them; they are hung on the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set gate "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "NULL"} {
      utl::error FLW 936 "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName]]
    [$gate findITerm CLK] disconnect
  }
}
utl::info FLW 930 "[llength $::sram_clock_pins] SRAM clock gates held back from the tree"

# the placed trunk, unless FRC_CLOCK_TRUNK is 0, which leaves the whole tree to the tree builder
if {[info exists ::env(FRC_CLOCK_TRUNK)] && $::env(FRC_CLOCK_TRUNK) eq "1"} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
}
