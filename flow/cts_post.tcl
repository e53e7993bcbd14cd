set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a clock net is free when it reaches the port through buffers and inverters alone
proc free_clock_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# the output net of the trunk tap above a net, or the net itself where no tap is found
proc tap_net_above {net} {
  set here $net
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver "NULL"
    foreach iterm [$here getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    if {[string match clktap_* [$driver getName]]} {
      return $here
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set here [$input getNet]
  }
  return $net
}

# the net ahead of the buffer that drives a net, or the net itself at the top of the tree
proc net_above {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return $net
}

# leaf nets of the register tree, with the flops on them
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $leaves $name]} {
    dict set leaves $name [list $net [free_clock_net $net] {}]
  }
  if {[lindex [dict get $leaves $name] 1]} {
    set box [$inst getBBox]
    dict set leaves $name [list $net 1 [concat [lindex [dict get $leaves $name] 2] [list [$box xCenter] [$box yCenter]]]]
  }
}

# Each SRAM clock pin loads 25 fF, as much as fifty flops, so it gets a buffer of its own beside the pin,
# behind the pin's clock gate. The gate is fed from above the free leaf whose nearest flop is closest to
# the pin. The gates that share a tree net hang on a feed buffer of their own beside that net's driver,
# so that the branch which the tree builder balanced takes one buffer input more and nothing else: the
# gates' clock pins and their wires, up to 45 um long, stay off it.
set sram_buffer_cell BUFx4_ASAP7_75t_SL
set sram_buffers 0
set sram_feeds [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name gate_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set best ""
  set best_distance ""
  dict for {name leaf} $leaves {
    lassign $leaf net free points
    if {!$free} continue
    foreach {x y} $points {
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "no register leaf found for $inst_name/$pin_name"
  }
  set parent ""
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set parent [[[$leaf_iterm getInst] findITerm A] getNet]
    }
  }
  if {$parent eq "" || $parent eq "NULL"} {
    utl::error FLW 934 "the leaf [$best getName] has no buffer above it"
  }
  # three levels above the leaf's buffer, or the trunk's tap, so that the SRAM is clocked ahead of the
  # registers that write it, which its 50 ps hold on the inputs needs: from that net the registers are
  # three buffers down, and the pin is three cells down (feed buffer, gate and pin buffer), of which the
  # gate and the pin's buffer are quicker than tree buffers at their loads
  if {$::env(FRC_CLOCK_TRUNK) eq "1"} {
    set parent [tap_net_above $parent]
  } else {
    set parent [net_above [net_above [net_above $parent]]]
  }
  dict lappend sram_feeds [$parent getName] $gate_name
  # the buffer stands 1.5 um outside the macro edge that holds the pin
  set macro_box [$macro getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {double([$macro_box xMin]) / $dbu - 1.5}]
  } else {
    set buffer_x [expr {double([$macro_box xMax]) / $dbu + 1.5}]
  }
  set buffer_y [expr {double($pin_y) / $dbu}]
  set pin [get_pins "$inst_name/$pin_name"]
  insert_buffer -buffer_cell $sram_buffer_cell -load_pins $pin -location [list $buffer_x $buffer_y] \
    -buffer_name clkbuf_sram -net_name clknet_sram
  incr sram_buffers
  utl::info FLW 932 "$inst_name/$pin_name on its own gate and buffer from [$parent getName], beside the leaf [$best getName], [expr {double($best_distance) / $dbu}] um from its nearest flop"
}
utl::info FLW 935 "$sram_buffers SRAM clock pins on buffers of their own"

# one feed buffer for each tree net that the gates hang on, at the net's driver
set sram_feed_cell BUFx8_ASAP7_75t_SL
dict for {parent_name gate_names} $sram_feeds {
  set parent [$block findNet $parent_name]
  set driver "NULL"
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    # the port's own net: the feed stands at the clock pin
    set box [[lindex [$parent getBTerms] 0] getBBox]
  } else {
    set box [$driver getBBox]
  }
  set feed_x [expr {double([$box xCenter]) / $dbu}]
  set feed_y [expr {double([$box yCenter]) / $dbu}]
  set pins {}
  foreach gate_name $gate_names {
    [[$block findInst $gate_name] findITerm CLK] connect $parent
    lappend pins [get_pins "$gate_name/CLK"]
  }
  insert_buffer -buffer_cell $sram_feed_cell -load_pins $pins -location [list $feed_x $feed_y] \
    -buffer_name clkbuf_sram_feed -net_name clknet_sram_feed
  utl::info FLW 937 "[llength $gate_names] SRAM clock gates on a feed buffer from $parent_name"
}

source [file join [file dirname [info script]] scan_restitch.tcl]

# port budgets count from the mean arrival, which needs the tree
set ::clock_tree_built 1
read_sdc $::env(FRC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the delay cells are freed for hold repair alone
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# double spacing on the top of the tree, the port's net and three levels of buffers below it.
# Double width is not on the M2 to M7 width tables (the next legal width is five times the least),
# so the router would write it as taper.
create_ndr -name clock_root -spacing *2
set root_nets [list [[$block findBTerm clk] getNet]]
set level $root_nets
for {set depth 0} {$depth < 3} {incr depth} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend next $out
      }
    }
  }
  set level [lsort -unique $next]
  lappend root_nets {*}$level
}
# nets of the clock trunk keep their own rules
set root_nets [lsearch -all -inline -not -exact [lmap net $root_nets {
  expr {[$net getNonDefaultRule] eq "NULL" ? $net : ""}
}] ""]
foreach net $root_nets {
  assign_ndr -ndr clock_root -net [$net getName]
}
utl::info FLW 933 "clock_root on [llength $root_nets] nets: [lmap net $root_nets { $net getName }]"
