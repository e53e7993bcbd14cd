# The placed clock trunk: a root buffer at the clk port, a spine to a centre buffer, four quadrant
# buffers and sixteen taps, routed on M6 and M7 at double spacing. Each tap drives the ungated registers
# of its region and a copy of each clock gate with registers there; the tree builder drives the leaves.
source $::env(FRC_ROUTER_HOOKS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_term [$block findBTerm clk]
set clk_net [$clk_term getNet]
set trunk_cell BUFx12f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {double([$box xCenter]) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
       [expr {double([$box yCenter]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# registers on the port and behind its clock gates
set regs {}
set gates {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      lassign [inst_xy [$load getInst]] x y
      lappend regs [list $load $x $y $inst]
    }
    continue
  }
  lassign [inst_xy $inst] x y
  lappend regs [list $iterm $x $y ""]
}
if {[llength $regs] < 64} {
  utl::error FLW 960 "the clk port reaches only [llength $regs] pins; the trunk expects the register clock pins on it"
}

proc split_even {items parts} {
  set total [llength $items]
  set out {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend out [lrange $items [expr {($part * $total) / $parts}] [expr {(($part + 1) * $total) / $parts - 1}]]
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
proc driver_before {pin} {
  foreach other [[[[ord::get_db_block] findITerm $pin] getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  utl::error FLW 965 "no driver found before $pin"
}

# sixteen regions of equal register count: four columns by x, four rows by y in each
set regions {}
set column 0
set grid [expr {[info exists ::env(FRC_TAP_GRID)] ? $::env(FRC_TAP_GRID) : 4}]
foreach col [split_even [lsort -real -index 1 $regs] $grid] {
  set row 0
  foreach grp [split_even [lsort -real -index 2 $col] $grid] {
    dict set regions [list $column $row] $grp
    incr row
  }
  incr column
}

# Each gate is copied into every region that holds at least MIN of its registers; registers in smaller
# shares go to the copy nearest to them. The copies keep the gate's enable and test pins.
set min_share [expr {[info exists ::env(FRC_GATE_SHARE)] ? $::env(FRC_GATE_SHARE) : 4}]
set copy_step [expr {[info exists ::env(FRC_GATE_STEP)] ? $::env(FRC_GATE_STEP) : 1}]
set share {}
dict for {key grp} $regions {
  lassign $key column row
  set copy_key [list [expr {$column / $copy_step}] [expr {$row / $copy_step}]]
  foreach reg $grp {
    lassign $reg iterm x y gate
    if {$gate eq ""} continue
    dict lappend share [$gate getName] [list $copy_key $iterm $x $y]
  }
}
set copies 0
set gate_copies {}
foreach gate $gates {
  set name [$gate getName]
  set parts {}
  foreach entry [dict get $share $name] {
    dict lappend parts [lindex $entry 0] [lrange $entry 1 end]
  }
  set big {}
  set small {}
  dict for {key members} $parts {
    if {[llength $members] >= $min_share} { dict set big $key $members } else { lappend small {*}$members }
  }
  if {[dict size $big] == 0} {
    # all shares small: the gate stays whole, in the region of most of its registers
    set best ""
    dict for {key members} $parts {
      if {$best eq "" || [llength $members] > [llength [dict get $parts $best]]} { set best $key }
    }
    dict set big $best [dict get $parts $best]
    dict for {key members} $parts {
      if {$key ne $best} { lappend small {*}$members }
    }
  }
  set centres {}
  dict for {key members} $big {
    dict set centres $key [centroid [lmap m $members { list {} [lindex $m 1] [lindex $m 2] }]]
  }
  foreach m $small {
    lassign $m iterm x y
    set best ""
    set best_d 0
    dict for {key c} $centres {
      set d [expr {abs([lindex $c 0] - $x) + abs([lindex $c 1] - $y)}]
      if {$best eq "" || $d < $best_d} { set best $key; set best_d $d }
    }
    dict lappend big $best $m
  }
  # the largest share keeps the gate itself
  set keep ""
  dict for {key members} $big {
    if {$keep eq "" || [llength $members] > [llength [dict get $big $keep]]} { set keep $key }
  }
  dict for {key members} $big {
    lassign [dict get $centres $key] cx cy
    if {$key eq $keep} {
      set inst $gate
      set out [[$gate findITerm GCLK] getNet]
    } else {
      lassign $key c r
      set inst [odb::dbInst_create $block [$gate getMaster] "${name}_r${c}${r}"]
      foreach pin {ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
      }
      [$inst findITerm CLK] connect $clk_net
      set out [odb::dbNet_create $block "${name}_gclk_r${c}${r}"]
      $out setSigType CLOCK
      [$inst findITerm GCLK] connect $out
      foreach m $members {
        set iterm [lindex $m 0]
        $iterm disconnect
        $iterm connect $out
      }
      incr copies
    }
    $inst setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
    $inst setPlacementStatus PLACED
    dict lappend gate_copies $key [list $inst $cx $cy]
  }
}
global_connect

# each copy hangs on the tap of the region nearest to it among those it was made for
set region_centres {}
dict for {key grp} $regions {
  dict set region_centres $key [centroid $grp]
}
set region_gates {}
dict for {copy_key members} $gate_copies {
  foreach member $members {
    lassign $member inst cx cy
    set best ""
    set best_d 0
    dict for {key c} $region_centres {
      lassign $key column row
      if {[list [expr {$column / $copy_step}] [expr {$row / $copy_step}]] ne $copy_key} continue
      set d [expr {abs([lindex $c 0] - $cx) + abs([lindex $c 1] - $cy)}]
      if {$best eq "" || $d < $best_d} { set best $key; set best_d $d }
    }
    dict lappend region_gates $best $inst
  }
}
utl::info FLW 975 "[llength $gates] clk gates, $copies copies added, one in each region that holds $min_share or more of a gate's registers"
detailed_placement

# each tap drives its region's ungated registers and the gates standing in it
set tap_nets {}
set taps {}
dict for {key grp} $regions {
  lassign $key column row
  lassign [centroid $grp] x y
  set pins {}
  foreach reg $grp {
    lassign $reg iterm rx ry gate
    if {$gate eq ""} { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  if {[dict exists $region_gates $key]} {
    foreach g [dict get $region_gates $key] { lappend pins "[$g getName]/CLK" }
  }
  insert_buffer -buffer_cell $tap_cell -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name clktap_${column}_${row} -net_name clknet_tap_${column}_${row}
  set inst [driver_before [lindex $pins 0]]
  lappend tap_nets [[$inst findITerm Y] getNet]
  dict set taps $key [list [$inst getName] $x $y]
  utl::info FLW 961 "tap $column,$row at [format %.1f $x] [format %.1f $y] um: [llength $grp] registers, [llength $pins] pins on the tap"
}
set trunk_nets [list $clk_net]
set trunk_insts {}
foreach t [dict values $taps] { lappend trunk_insts [$block findInst [lindex $t 0]] }

# quadrant buffers, the centre, and the root at the port
set quads {}
if {$grid == 2} {
  set quads [dict values $taps]
} else {
foreach qx {0 1} {
  foreach qy {0 1} {
    set members {}
    foreach dx {0 1} {
      foreach dy {0 1} {
        lappend members [dict get $taps [list [expr {2 * $qx + $dx}] [expr {2 * $qy + $dy}]]]
      }
    }
    lassign [centroid $members] x y
    insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins [lmap m $members { format %s/A [lindex $m 0] }]] \
      -location [list $x $y] -buffer_name clktrunk_q${qx}${qy} -net_name clknet_trunk_q${qx}${qy}
    set inst [driver_before [lindex [lindex $members 0] 0]/A]
    lappend trunk_insts $inst
    lappend trunk_nets [[$inst findITerm Y] getNet]
    lappend quads [list [$inst getName] $x $y]
  }
}
}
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

# Double spacing on every layer, at the least width: M6 and M7 allow no width between 0.032 and
# 0.16 um, and at 0.16 um global routing took the trunk off M6 and M7 (make trial-trunk-rules).
# The port's stub to the root buffer stays on the pin's layer.
create_ndr -name clock_trunk -spacing *2
set names [lmap net $trunk_nets { $net getName }]
frc_route_on_layers [lrange $names 1 end] M6-M7
foreach name $names {
  assign_ndr -ndr clock_trunk -net $name
}

# the gates' trees and the pclk tree first, so that the taps' trees balance against them
set pclk_net [[$block findBTerm pclk] getNet]
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set out [[$inst findITerm GCLK] getNet]
  if {$out ne "NULL"} { lappend gated [$out getName] }
}
set base_args $::env(CTS_ARGS)
set extra_args [expr {[info exists ::env(FRC_TREE_ARGS)] ? $::env(FRC_TREE_ARGS) : ""}]
if {[info exists ::env(FRC_ONE_CALL)]} {
  clock_tree_synthesis {*}$base_args {*}$extra_args -clk_nets [concat $gated [list [$pclk_net getName]] [lmap net $tap_nets { $net getName }]]
} else {
clock_tree_synthesis {*}$base_args {*}$extra_args -clk_nets [concat $gated [list [$pclk_net getName]]]
clock_tree_synthesis {*}$base_args {*}$extra_args -clk_nets [lmap net $tap_nets { $net getName }]
}
utl::info FLW 966 "[llength $gated] gated trees, the pclk tree and [llength $tap_nets] tap trees built"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    utl::error FLW 967 "no clock arrival at $pin"
  }
  expr {1e12 * [$path arrival]}
}
# register clock pins below a net, through buffers, inverters and gates
proc tree_sinks {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo here]
    foreach iterm [$here getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend todo $out }
      } elseif {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set out [[$inst findITerm GCLK] getNet]
          if {$out ne "NULL"} { lappend todo $out }
        }
      } else {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}
proc span_of {pins} {
  set latest 0.0
  set earliest 1e9
  foreach pin $pins {
    set a [rise_arrival $pin]
    set latest [expr {max($latest, $a)}]
    set earliest [expr {min($earliest, $a)}]
  }
  return [list $earliest $latest]
}


# registers below each tap, as built
set sinks_of {}
dict for {key tap} $taps {
  lassign $tap name x y
  set pins [tree_sinks [[[$block findInst $name] findITerm Y] getNet]]
  dict set sinks_of $name $pins
  lassign [span_of $pins] early late
  utl::info FLW 969 "$name: [llength $pins] registers at [format %.0f $early] to [format %.0f $late] ps"
}

# The tree builder does not balance trees built from different nets. Taps are evened out on the middle
# of their registers' arrival range, since skew is taken over all of them, first with large delay
# cells and then with small ones; a cell that leaves the middle further from the target is taken out.
proc middle_of {pins} {
  lassign [span_of $pins] early late
  expr {($early + $late) / 2.0}
}
set middles {}
dict for {key tap} $taps {
  set name [lindex $tap 0]
  dict set middles $name [middle_of [dict get $sinks_of $name]]
}
set target [tcl::mathfunc::max {*}[dict values $middles]]
set tolerance 3.0
set chain_cells {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set chains 0
dict for {key tap} $taps {
  lassign $tap name x y
  set pins [dict get $sinks_of $name]
  set first [dict get $middles $name]
  set middle $first
  set links 0
  foreach cell $chain_cells {
    while {$target - $middle > $tolerance && $links < 16} {
      set added [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/A] -location [list $x $y] \
        -buffer_name clkdelay -net_name clknet_delay]
      frc_route_on_any_layer [[[$block findITerm $name/A] getNet] getName]
      estimate_parasitics -placement
      set now [middle_of $pins]
      if {abs($target - $now) >= abs($target - $middle)} {
        if {[catch {get_full_name $added} added_name]} {
          set added_name [$added getName]
        }
        remove_buffers [get_cells $added_name]
        estimate_parasitics -placement
        break
      }
      set middle $now
      incr links
    }
  }
  incr chains $links
  utl::info FLW 970 "$name: middle of its registers at [format %.0f $first] ps, then [format %.0f $middle] ps with $links delay cells"
}
utl::info FLW 971 "$chains delay cells ahead of the taps; target [format %.0f $target] ps"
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
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}
utl::info FLW 963 "trunk: [llength $trunk_insts] buffers, [llength $trunk_nets] nets under clock_trunk, [expr {[llength $trunk_nets] - 1}] of them held to M6-M7"
set ::env(CTS_ARGS) $::frc_keep_tree_args
