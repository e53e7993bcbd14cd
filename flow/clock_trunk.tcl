source $::env(FRC_ROUTER_HOOKS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_term [$block findBTerm clk]
set clk_net [$clk_term getNet]
set trunk_cell BUFx12f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL

# register clock pins and clock gates on the port
set sinks {}
set gates {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    continue
  }
  set box [$inst getBBox]
  lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] \
    [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}
set sink_count [llength $sinks]
if {$sink_count < 64} {
  utl::error FLW 960 "the clk port drives only $sink_count pins; the trunk expects the register clock pins on it"
}

# driver of the buffer just put before a pin
proc driver_before {pin} {
  set iterm [[ord::get_db_block] findITerm $pin]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  utl::error FLW 965 "no driver found before $pin"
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

# sixteen taps, four columns by x and four rows by y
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
  utl::info FLW 961 "tap $column,$row at [format %.1f $x] [format %.1f $y] um drives [llength $grp] clock pins"
}

# quadrant buffers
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

# centre, then the root at the port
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
utl::info FLW 962 "trunk root at [format %.1f $root_x] [format %.1f $root_y] um, centre at [format %.1f $x] [format %.1f $y] um"

# M6 and M7 have no width between 0.032 and 0.16 um, so the trunk takes 0.16 um at twice the wide-wire
# spacing, and the feeds the least width at double spacing. The rules go on before the timing below.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M2:M5 *2 M6:M7 0.144}
create_ndr -name clock_feed -spacing *2
proc trunk_rules {nets rule} {
  set names [lmap net $nets { $net getName }]
  frc_route_on_layers $names M6-M7
  foreach name $names {
    assign_ndr -ndr $rule -net $name
  }
}

# the gates head the deepest branches, so they take the fast x4 cell
set gate_cell [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
if {$gate_cell eq "NULL"} {
  utl::error FLW 973 "ICGx4_ASAP7_75t_SL is not in the libraries"
}
foreach gate $gates {
  $gate swapMaster $gate_cell
}
utl::info FLW 974 "[llength $gates] clk gates on ICGx4_ASAP7_75t_SL"

# gated trees and the pclk tree
set pclk_net [[$block findBTerm pclk] getNet]
set all_gates $gates
foreach iterm [$pclk_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
    lappend all_gates [$iterm getInst]
  }
}
set gated {}
foreach gate $all_gates {
  set out [[$gate findITerm GCLK] getNet]
  if {$out ne "NULL"} {
    lappend gated [$out getName]
  }
}
set base_args $::env(CTS_ARGS)

set gated_args [string map {{BUFx12_ASAP7_75t_SL} {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}} $base_args]
clock_tree_synthesis {*}$gated_args -clk_nets [concat $gated [list [$pclk_net getName]]]
utl::info FLW 966 "[llength $gated] gated trees and the pclk tree built"

# late rising arrival in ps
proc rise_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    utl::error FLW 967 "no clock arrival at $pin"
  }
  expr {1e12 * [$path arrival]}
}

# register clock pins below a net
proc tree_sinks {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo here]
    foreach iterm [$here getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend todo $out
        }
      } else {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

proc latest_of {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [rise_arrival $pin])}]
  }
  return $latest
}

set spine_net [[$centre findITerm A] getNet]
set centre_box [$centre getBBox]
set centre_x [expr {double([$centre_box xCenter]) / $dbu}]
set centre_y [expr {double([$centre_box yCenter]) / $dbu}]
# Four hubs by direction from the centre, and a feed buffer for each gate, keep the spine's load
# small. Gates hung straight on the spine, or on a hub's long net, arrive too late.
set feeds {}
set feed_nets {}
set hub_groups [split_even [lsort -real -index 1 [lmap gate $gates {
  set box [$gate getBBox]
  list $gate [expr {atan2([$box yCenter] / double($dbu) - $centre_y, [$box xCenter] / double($dbu) - $centre_x)}]
}]] 4]
set hub_index 0
foreach group $hub_groups {
  set members [lmap entry $group { lindex $entry 0 }]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [get_pins [lmap gate $members { format %s/CLK [$gate getName] }]] \
    -location [list $centre_x $centre_y] -buffer_name clktrunk_hub$hub_index -net_name clknet_trunk_hub$hub_index
  set hub [driver_before [[lindex $members 0] getName]/CLK]
  set hub_in [$hub findITerm A]
  $hub_in disconnect
  $hub_in connect $spine_net
  lappend trunk_insts $hub
  lappend trunk_nets [[$hub findITerm Y] getNet]
  incr hub_index
}
set index 0
foreach gate $gates {
  insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins [$gate getName]/CLK] -location [list $centre_x $centre_y] \
    -buffer_name clkfeed_$index -net_name clknet_trunk_feed_$index
  set feed [driver_before [$gate getName]/CLK]
  lappend trunk_insts $feed
  lappend feed_nets [[$feed findITerm Y] getNet]
  set box [$gate getBBox]
  dict set feeds [$gate getName] [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}] \
    [tree_sinks [[$gate findITerm GCLK] getNet]]]
  incr index
}
trunk_rules $trunk_nets clock_trunk
trunk_rules $feed_nets clock_feed

# taps' trees
clock_tree_synthesis {*}$base_args -clk_nets [lmap net $tap_nets { $net getName }]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
dict for {key tap} $taps {
  lassign $tap name x y
  dict set feeds $name [list $x $y [tree_sinks [[[$block findInst $name] findITerm Y] getNet]]]
}

# The tree builder does not balance trees built from different nets, so each gate and tap gets delay
# buffers until its latest register is within one buffer of the latest branch.
set target 0.0
set latest_at {}
dict for {name feed} $feeds {
  set latest [latest_of [lindex $feed 2]]
  dict set latest_at $name $latest
  set target [expr {max($target, $latest)}]
}
utl::info FLW 968 "branches: registers latest at [format %.0f [tcl::mathfunc::min {*}[dict values $latest_at]]] to [format %.0f $target] ps; target [format %.0f $target] ps"

set chain_cell BUFx4_ASAP7_75t_SL
set step 22.0
set chains 0
dict for {name feed} $feeds {
  lassign $feed x y pins
  set first [dict get $latest_at $name]
  set latest $first
  set load_pin [expr {[string match clktap* $name] ? "$name/A" : "$name/CLK"}]
  set links 0
  while {$target - $latest >= $step - 5.0 && $links < 12} {
    insert_buffer -buffer_cell $chain_cell -load_pins [get_pins $load_pin] -location [list $x $y] \
      -buffer_name clkdelay -net_name clknet_delay
    # new nets inherit the trunk's layers
    set chain_net [[[$block findITerm $load_pin] getNet] getName]
    frc_route_on_any_layer $chain_net
    estimate_parasitics -placement
    incr links
    set before $latest
    set latest [latest_of $pins]
    if {$links == 1 && $latest - $before > 5.0} {
      set step [expr {$latest - $before}]
    }
  }
  incr chains $links
  utl::info FLW 970 "[string map {/CLK {} /A {}} $load_pin]: registers at [format %.0f $first] ps, then [format %.0f $latest] ps with $links delay buffers"
}
utl::info FLW 971 "$chains delay buffers ahead of the gates and taps, [format %.0f $step] ps each; target [format %.0f $target] ps"
foreach inst [$block getInsts] {
  if {[string match clkdelay* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# keep the trunk
foreach inst $trunk_insts {
  $inst setPlacementStatus PLACED
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [concat $trunk_nets $feed_nets] {
  set_dont_touch [get_nets [$net getName]]
}
utl::info FLW 963 "trunk: [llength $trunk_insts] buffers, [llength $trunk_nets] nets under clock_trunk, [llength $feed_nets] gate feeds under clock_feed, all on M6-M7"

# the flow's own tree step keeps all this
set ::env(CTS_ARGS) $::frc_keep_tree_args
