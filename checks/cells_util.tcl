# planned size, the synthesized cells of release 1.1
set planned 80100
if {[info exists ::env(PLANNED_CELLS)]} {
  set planned $::env(PLANNED_CELLS)
}
if {![string is digit -strict $planned] || $planned == 0} {
  puts "CHECK cells_util FAIL planned count '$planned' is not a positive whole number"
  exit 1
}
foreach stage {FLOORPLAN PLACED} {
  if {![file exists $::env($stage)]} {
    puts "CHECK cells_util FAIL no DEF at $::env($stage)"
    exit 1
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}

proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# utilization at the first floorplan: cells and macros over the core
read_def $::env(FLOORPLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {$core_area <= 0} {
  puts "CHECK cells_util FAIL the floorplan has no core"
  exit 1
}
set utilization [expr {100.0 * $area / $core_area}]
odb::dbChip_destroy [[ord::get_db] getChip]

# placed cells, without fill, decap, taps and macros
read_def $::env(PLACED)
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![physical_only $master]} {
    incr cells
  }
}
set ratio [expr {double($cells) / $planned}]

# Placement adds buffers for repair and hold to the synthesized netlist, so the placed count is
# held to the planned one within a fifth. The utilization must lie within a point of the
# floorplan's target.
set failures {}
if {$ratio < 0.8 || $ratio > 1.2} {
  lappend failures "cell count off the plan by more than 20%"
}
if {abs($utilization - 53.0) > 1.0} {
  lappend failures "utilization not within a point of 53%"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "CHECK cells_util %s %d placed cells, %.2f times the planned %d, utilization %.1f%% at the first floorplan (%.0f of %.0f um2)%s" \
  $verdict $cells $ratio $planned $utilization $area $core_area [expr {[llength $failures] ? ": [join $failures {, }]" : ""}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
