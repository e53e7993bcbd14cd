set layout $::env(LAYOUT)
if {![file exists $layout]} {
  puts "CHECK clock_tree FAIL no layout at $layout"
  exit 1
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $layout
}
# the SDC takes its port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set block [ord::get_db_block]

# rising-edge arrival in ps, midway between early and late
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [$path arrival]
  }
  expr {1e12 * ([lindex $times 0] + [lindex $times 1]) / 2}
}

proc clock_of {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# sinks: every register and SRAM clock pin
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] register
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "is_clock==1"] {
      dict set sinks [get_full_name $pin] sram
    }
  }
}
set unclocked {}
dict for {name kind} $sinks {
  set pin [sta::find_pin $name]
  set time [arrival $pin]
  set clocks [clock_of $pin]
  if {$time eq "" || [llength $clocks] != 1} {
    lappend unclocked $name
    continue
  }
  dict set sink_times [lindex $clocks 0] $kind $name $time
}

# port registers: D reached from an input port, or Q reaching an output port, through logic alone
set skipped {clk pclk rst_n presetn scan_en}
proc port_registers {net direction} {
  set found {}
  set queue [list $net]
  set seen {}
  for {set at 0} {$at < [llength $queue]} {incr at} {
    set net [lindex $queue $at]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        if {[$master isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] 1
          }
          continue
        }
        set follow isOutputSignal
      } elseif {$direction eq "back" && [$iterm isOutputSignal]} {
        if {[$master isSequential]} {
          dict set found [$inst getName] 1
          continue
        }
        set follow isInputSignal
      } else {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin $follow]} {
          lappend queue [$pin getNet]
        }
      }
    }
  }
  # the database escapes brackets in names, the timer does not
  return [lmap name [dict keys $found] { string map {\\ {}} $name }]
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [regsub {\[.*} $name {}] in $skipped || [string match scan_* $name]} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]
  foreach inst [port_registers [$bterm getNet] $direction] {
    dict set port_registers $inst $name
  }
}

# insertion, skew and port-register spread, clock by clock
set ::skew_bar 39.6
set failures {}
set figures {}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] clock pins without one propagated clock ([lindex $unclocked 0] ...)"
}
foreach clock [dict keys $sink_times] {
  set registers [dict get $sink_times $clock register]
  set times [dict values $registers]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set sram_text ""
  set insertion $latest
  if {[dict exists $sink_times $clock sram]} {
    set sram_times [dict values [dict get $sink_times $clock sram]]
    set insertion [tcl::mathfunc::max $latest {*}$sram_times]
    set sram_text [format ", SRAMs %.0f to %.0f ps" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
  }

  set spread 0.0
  set worst ""
  set count 0
  dict for {inst port} $port_registers {
    set pin "$inst/CLK"
    if {![dict exists $registers $pin]} continue
    incr count
    set offset [expr {[dict get $registers $pin] - $mean}]
    if {abs($offset) > abs($spread)} {
      set spread $offset
      set worst "$inst ($port)"
    }
  }

  # the registers that set the skew
  set first ""
  set last ""
  dict for {pin time} $registers {
    if {$time == $earliest && $first eq ""} { set first [file dirname $pin] }
    if {$time == $latest && $last eq ""} { set last [file dirname $pin] }
  }
  set skew [expr {$latest - $earliest}]
  lappend figures [format "%s: insertion %.0f ps (registers %.0f to %.0f%s), skew %.1f ps (%s to %s), %d port registers within %.0f ps of the mean %.0f ps" \
    $clock $insertion $earliest $latest $sram_text $skew $first $last $count [expr {abs($spread)}] $mean]
  # Skew at the registers of clk is held to 39.6 ps, the figure stated for release 1.2's listed miss of
  # the plan's bar of 30.3 ps (Fellfield-FRC floorplan, Clock structure): a later release may not make
  # that miss worse. The bar is read at the slow corner, whose libraries the check is given.
  if {$clock eq "clk" && $skew > $::skew_bar} {
    lappend failures [format "clk skew %.1f ps above %.1f ps" $skew $::skew_bar]
  }
  # the insertion cap is the core clock's
  if {$clock eq "clk" && $insertion > 350.0} {
    lappend failures [format "clk insertion %.0f ps above 350 ps" $insertion]
  }
  if {abs($spread) > 30.0} {
    lappend failures [format "%s port register %s %+.0f ps from the mean" $clock $worst $spread]
  }
}
if {![dict exists $sink_times clk]} {
  lappend failures "no register on clk"
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "CHECK clock_tree $verdict [join $figures {; }], parasitics $parasitics[expr {[llength $failures] ? ": [join $failures {, }]" : ""}]"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
