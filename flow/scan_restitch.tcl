# Scan chains are stitched by location before the clock tree exists, so neighbours in a chain often hang
# on different leaves, and a shift path between them carries the skew and on-chip variation of two
# branches. Once the tree stands, each chain keeps its flops, its first and last flop and its
# synchronizer pairs, and its inner flops are ordered leaf by leaf, so that most shift paths start and
# end on one leaf buffer.
set block [ord::get_db_block]

proc flop_xy {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

# the flop whose SI a net drives, if any
proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# the buffer or inverter that a chain passes through from a net, if any
proc cell_in_chain {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set found [next_in_chain [$output getNet]]
        if {$found ne "NULL" || [cell_in_chain [$output getNet]] ne "NULL"} {
          return [$iterm getInst]
        }
      }
    }
  }
  return "NULL"
}

# nearest-neighbour order of items {key x y}, from a start point
proc nearest_order {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  return $order
}

proc same_leaf_links {flops} {
  set count 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    if {[[$a findITerm CLK] getNet] eq [[$b findITerm CLK] getNet]} {
      incr count
    }
  }
  return $count
}

set reordered 0
set same_leaf_before 0
set same_leaf_after 0
set links 0
for {set index 0} {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  # the chain as stitched, from the port's buffer
  set buffer "NULL"
  foreach iterm [[$scan_in getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  # runs of flops joined directly; a buffer on the chain ends a run
  set runs {}
  set chain {}
  set net [[$buffer findITerm Y] getNet]
  while {1} {
    set inst [next_in_chain $net]
    if {$inst eq "NULL"} {
      set cell [cell_in_chain $net]
      if {$cell eq "NULL"} break
      lappend runs $chain
      set chain {}
      set net [[$cell findITerm Y] getNet]
      continue
    }
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend runs $chain
  foreach chain $runs {
  if {[llength $chain] < 4} continue
  set first [lindex $chain 0]
  set last [lindex $chain end]

  # a flop whose output goes to the next flop alone, as a synchronizer's first stage does, stays ahead of it
  set units {}
  set unit {}
  foreach inst [lrange $chain 1 end-1] {
    lappend unit $inst
    set output [[$inst findITerm QN] getNet]
    set pair_next [next_in_chain $output]
    set paired [expr {$pair_next ne "NULL" && $pair_next ne $last}]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $pair_next} {
        set paired 0
      }
    }
    if {[llength [$output getBTerms]]} {
      set paired 0
    }
    if {$paired && [[$pair_next findITerm D] getNet] eq $output} continue
    lappend units $unit
    set unit {}
  }
  if {[llength $unit]} {
    lappend units $unit
  }

  # units grouped by the leaf net of their first flop, groups in nearest order from the first flop
  set groups {}
  foreach unit $units {
    dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set group_items {}
  dict for {leaf members} $groups {
    set sx 0
    set sy 0
    foreach member $members {
      lassign [flop_xy [lindex $member 0]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    lappend group_items [list $leaf [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
  }
  lassign [flop_xy $first] x y
  set order [list $first]
  foreach leaf [nearest_order $group_items $x $y] {
    set items {}
    set unit_index 0
    foreach member [dict get $groups $leaf] {
      lassign [flop_xy [lindex $member 0]] ux uy
      lappend items [list $unit_index $ux $uy]
      incr unit_index
    }
    lassign [flop_xy [lindex $order end]] x y
    foreach unit_index [nearest_order $items $x $y] {
      lappend order {*}[lindex [dict get $groups $leaf] $unit_index]
    }
  }
  lappend order $last
  if {[llength $order] != [llength $chain]} {
    utl::error FLW 950 "scan_in\[$index\]: [llength $order] flops after ordering, [llength $chain] before"
  }

  incr same_leaf_before [same_leaf_links $chain]
  incr same_leaf_after [same_leaf_links $order]
  incr links [expr {[llength $chain] - 1}]

  # stitch again: each SI from the QN of the flop before it
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] disconnect
  }
  set previous $first
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    set previous $inst
  }
  incr reordered
  }
}
utl::info FLW 951 "scan: $reordered runs of chains ordered by clock leaf, $same_leaf_after of $links shift paths within one leaf, $same_leaf_before before"
