# Clock trunk trial (Fellfield-FRC architecture, Clock structure): the clk port at the middle of the
# south edge drives a placed trunk of buffers on M6 and M7 to sixteen taps, and the tree builder drives
# the registers from the taps and from the clock gates behind them.
#
#   port -> root buffer at the port -> centre buffer -> four quadrant buffers -> sixteen tap buffers
#
# The register and clock-gate clock pins on the port's net are split into sixteen groups of equal
# count, four columns by x and four rows by y within each column, and each group's tap stands at its
# centroid. A quadrant buffer stands at the centroid of its four taps and the centre buffer at the
# centroid of the quadrant buffers. The trunk's nets are routed on M6 and M7 only, under the rule
# clock_trunk. The tap nets, the nets behind the clock gates and the pclk port's net are handed to the
# tree builder through CTS_ARGS.
#
# This is not part of the flow: the trial (flow/trunk_trial.tcl) builds it on the placed database and
# times the tree. Built so, the tree builder balances no gated branch against the taps; the trial's
# figures are in the floorplan document, Clock structure.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_term [$block findBTerm clk]
set clk_net [$clk_term getNet]
set trunk_cell BUFx12f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL

# the port's sinks: every input pin on the net
set sinks {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] \
    [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}
set sink_count [llength $sinks]
if {$sink_count < 64} {
  utl::error FLW 940 "the clk port drives only $sink_count pins; the trunk expects the register clock pins on it"
}

# the instance that drives a pin's net, after insert_buffer has put a buffer before the pin
proc driver_before {pin} {
  set iterm [[ord::get_db_block] findITerm $pin]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  utl::error FLW 945 "no driver found before $pin"
}

proc split_even {items parts} {
  set total [llength $items]
  set out {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {($part * $total) / $parts}]
    set last [expr {(($part + 1) * $total) / $parts - 1}]
    lappend out [lrange $items $first $last]
  }
  return $out
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach p $points {
    set sx [expr {$sx + [lindex $p 1]}]
    set sy [expr {$sy + [lindex $p 2]}]
  }
  set n [llength $points]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# sixteen groups: columns by x, then rows by y inside each column
set groups {}
set column 0
foreach col [split_even [lsort -real -index 1 $sinks] 4] {
  set row 0
  foreach grp [split_even [lsort -real -index 2 $col] 4] {
    dict set groups [list $column $row] $grp
    incr row
  }
  incr column
}

set trunk_nets [list $clk_net]
set trunk_insts {}
set tap_nets {}
set taps {}
dict for {key grp} $groups {
  lassign $key column row
  lassign [centroid $grp] x y
  set pins [get_pins [lmap s $grp { lindex $s 0 }]]
  insert_buffer -buffer_cell $tap_cell -load_pins $pins -location [list $x $y] \
    -buffer_name clktap_${column}_${row} -net_name clknet_tap_${column}_${row}
  set inst [driver_before [lindex [lindex $grp 0] 0]]
  lappend trunk_insts $inst
  lappend tap_nets [[$inst findITerm Y] getNet]
  dict set taps $key [list [$inst getName] $x $y]
  utl::info FLW 941 "tap $column,$row at [format %.1f $x] [format %.1f $y] um drives [llength $grp] clock pins"
}

# quadrants: columns 0-1 and 2-3, rows 0-1 and 2-3
set quads {}
foreach qx {0 1} {
  foreach qy {0 1} {
    set members {}
    foreach dx {0 1} {
      foreach dy {0 1} {
        lappend members [dict get $taps [list [expr {2 * $qx + $dx}] [expr {2 * $qy + $dy}]]]
      }
    }
    lassign [centroid $members] x y
    set pins [get_pins [lmap m $members { format %s/A [lindex $m 0] }]]
    insert_buffer -buffer_cell $trunk_cell -load_pins $pins -location [list $x $y] \
      -buffer_name clktrunk_q${qx}${qy} -net_name clknet_trunk_q${qx}${qy}
    set inst [driver_before [lindex [lindex $members 0] 0]/A]
    lappend trunk_insts $inst
    lappend trunk_nets [[$inst findITerm Y] getNet]
    lappend quads [list [$inst getName] $x $y]
  }
}

# centre, then the root beside the port
lassign [centroid $quads] x y
insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins [lmap q $quads { format %s/A [lindex $q 0] }]] \
  -location [list $x $y] -buffer_name clktrunk_centre -net_name clknet_trunk_centre
set centre [driver_before [lindex [lindex $quads 0] 0]/A]
lappend trunk_insts $centre
lappend trunk_nets [[$centre findITerm Y] getNet]

set port_box [$clk_term getBBox]
set core [$block getCoreArea]
set root_x [expr {double([$port_box xCenter]) / $dbu}]
set root_y [expr {double([$core yMin]) / $dbu + 1.0}]
insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins [$centre getName]/A] \
  -location [list $root_x $root_y] -buffer_name clktrunk_root -net_name clknet_trunk_spine
set root [driver_before [$centre getName]/A]
lappend trunk_insts $root
lappend trunk_nets [[$root findITerm Y] getNet]
utl::info FLW 942 "trunk root at [format %.1f $root_x] [format %.1f $root_y] um, centre at [format %.1f $x] [format %.1f $y] um"

# the trunk keeps its cells and wires: M6 and M7, the rule clock_trunk
foreach inst $trunk_insts {
  $inst setPlacementStatus PLACED
  set_dont_touch [get_cells [$inst getName]]
}
set trunk_names [lmap net $trunk_nets { $net getName }]
set_net_routing -layers M6-M7 [get_nets $trunk_names]
# Double width is not on M6's and M7's width tables (0.032, then 0.16 um): the trunk takes the next
# legal width, five times the least, at the wide-wire spacing of 0.072 um doubled.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M2:M5 *2 M6:M7 0.144}
foreach name $trunk_names {
  assign_ndr -ndr clock_trunk -net $name
  set_dont_touch [get_nets $name]
}
utl::info FLW 943 "trunk nets on M6-M7 under clock_trunk: $trunk_names"

# the tree builder works from the taps, from each clock gate behind them, and from the pclk port
set pclk_net [[$block findBTerm pclk] getNet]
set gated {}
foreach net [concat $tap_nets [list $pclk_net]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend gated [[$out getNet] getName]
      }
    }
  }
}
set ::frc_tree_nets [concat [lmap net $tap_nets { $net getName }] [list [$pclk_net getName]] $gated]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $::frc_tree_nets]]
utl::info FLW 944 "tree built from [llength $tap_nets] taps and [llength $gated] gated nets"
