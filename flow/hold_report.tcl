# hold buffers by the kind of endpoint they serve, with the clock skew of the worst hold path there
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# the tap or top-level clock buffer above each register, found by walking up from its clock pin
proc clock_region {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    foreach name {clk wclk rclk} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL"} break
    }
  }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return none
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return port
    }
    if {[regexp {^clktap_(\d+)_(\d+)} [$driver getName] -> column row]} {
      return "$column,$row"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

proc clock_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$path eq "NULL"} {
    return 0.0
  }
  expr {1e12 * [$path arrival]}
}

# endpoints below each hold buffer, through further hold buffers
proc endpoints_below {inst} {
  set found {}
  set todo [list [[$inst findITerm Y] getNet]]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        lappend todo [[$load findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

set counts {}
set skews {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set endpoints [endpoints_below $inst]
  set first [lindex $endpoints 0]
  if {$first eq ""} {
    set kind unloaded
  } elseif {[catch {$first getInst}]} {
    set kind "output port"
  } else {
    set load [$first getInst]
    set pin [[$first getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
      set kind "SRAM input"
    } elseif {$pin eq "SI"} {
      set kind "scan shift"
    } elseif {[string match ICG* [[$load getMaster] getName]]} {
      set kind "clock gate enable"
    } else {
      set kind register
    }
    if {$kind in {register "SRAM input" "scan shift"}} {
      set name "[$load getName]/$pin"
      set path [lindex [find_timing_paths -to [get_pins $name] -path_delay min -group_path_count 1] 0]
      if {$path ne ""} {
        set start [get_property [get_property $path startpoint] full_name]
        set launch [$block findInst [file dirname $start]]
        if {$launch ne "NULL"} {
          set from [clock_region $launch]
          set to [clock_region $load]
          set where [expr {$from eq $to ? "same tap" : "across taps"}]
          if {$kind eq "register"} {
            set kind "register, $where"
          }
          set capture [get_full_name [get_property $path endpoint_clock_pin]]
          set skew [expr {[clock_arrival $capture] - [clock_arrival [file dirname $start]/CLK]}]
          dict lappend skews $kind $skew
        }
      }
    }
  }
  dict incr counts $kind
}
puts [format "%-26s %8s %12s %12s" kind buffers "mean skew" "max skew"]
dict for {kind count} $counts {
  set mean -
  set most -
  if {[dict exists $skews $kind]} {
    set values [dict get $skews $kind]
    set mean [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    set most [format %.1f [tcl::mathfunc::max {*}$values]]
  }
  puts [format "%-26s %8d %12s %12s" $kind $count $mean $most]
}
puts "hold buffers: $total"
