# last hold repair and leakage recovery on the routed database, timed on extracted parasitics
source $::env(FRC_ROUTER_HOOKS)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return $vt
  }
  return ""
}
proc vt_mix {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set vt [vt_of [$master getName]]
    if {$vt ne ""} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  format "RVT %d (%.1f%%), LVT %d (%.1f%%), SLVT %d (%.1f%%)" \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] \
    [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]
}
proc report_state {label} {
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  utl::info FLW 980 [format "%s: setup %.1f ps, hold %.1f ps, %d hold misses, %s" $label $setup $hold \
    [sta::endpoint_violation_count min] [vt_mix]]
  report_power -corner slow
}

frc_extract_for_timing $rules
report_state "routed"
set routed_setup [expr {1e12 * [sta::worst_slack_cmd max]}]


# Leakage recovery: each SLVT or LVT data cell, from the most setup slack down, goes to RVT (an SLVT
# cell to LVT where RVT is too slow) if the worst setup slack through it stays above the guard. The
# flavours share their layout but for the threshold implant, so the wires stay as routed. Hold only
# gains from slower cells.
# worst setup slack over a cell's outputs, a full adder's sum and carry both
proc worst_through {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set guard [expr {[info exists ::env(SETUP_GUARD)] ? $::env(SETUP_GUARD) : 25.0}]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  set name [$master getName]
  set vt [vt_of $name]
  if {$vt ni {L SL} || [regexp {^(ICG|DECAP|FILL|TAP)} $name] || [string match clk* [$inst getName]]} continue
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $outputs]} continue
  set slack [worst_through $outputs]
  if {$slack < $guard} continue
  lappend candidates [list $inst $outputs $slack]
}
set swapped {R 0 L 0}
set kept 0
set swaps {}
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
  lassign $candidate inst outputs
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  set base [regsub {_ASAP7_75t_(L|SL)$} $old {}]
  set done 0
  foreach vt {R L} {
    if {$vt eq [vt_of $old]} break
    if {[[ord::get_db] findMaster ${base}_ASAP7_75t_$vt] eq "NULL"} continue
    replace_cell [get_cells $name] ${base}_ASAP7_75t_$vt
    if {[worst_through $outputs] >= $guard} {
      dict incr swapped $vt
      dict set swaps $name $old
      set done 1
      break
    }
    replace_cell [get_cells $name] $old
  }
  if {!$done} {
    incr kept
  }
}
utl::info FLW 981 "leakage recovery: [llength $candidates] cells above the guard of $guard ps, [dict get $swapped R] to RVT, [dict get $swapped L] to LVT, $kept kept"

# A swap also changes the load on the cells ahead of it, which the check through the cell itself does
# not see. Swapped cells on paths that end below the guard, or on the nets of such paths, go back,
# worst paths first, until setup is back at the guard or at the routed figure if that was lower.
set target [expr {min($guard, $routed_setup)}]
set reverted 0
for {set round 0} {$round < 20} {incr round} {
  if {1e12 * [sta::worst_slack_cmd max] >= $target} break
  set names {}
  foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 500 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![catch {get_full_name [get_property $pin instance]} name] && [dict exists $swaps $name]} {
        dict set names $name 1
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net] {
        if {![catch {get_full_name [get_property $load instance]} name] && [dict exists $swaps $name]} {
          dict set names $name 1
        }
      }
    }
  }
  if {![dict size $names]} break
  foreach name [dict keys $names] {
    replace_cell [get_cells $name] [dict get $swaps $name]
    dict unset swaps $name
    incr reverted
  }
}
utl::info FLW 982 "leakage recovery: $reverted swaps taken back on paths below the guard"
report_state "after leakage recovery"

# hold on extracted wires, to the margin that sign-off's fast corner needs
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 11.0}]
frc_repair_routed_hold $hold_margin $rules
frc_extract_for_timing $rules
report_state "after hold repair"

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(OUT)
