foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[string match *5_1_grt* $::env(ODB)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# the enable of each clock gate, and the gate's clock arrival
puts [format "%-48s %9s %9s %s" gate "setup" "clock" "start"]
foreach inst [get_cells -hierarchical *] {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {![llength $cell] || ![string match ICG* [get_property $cell name]]} continue
  set name [get_full_name $inst]
  set enable [get_pins -of_objects $inst -filter "name == ENA"]
  set clock [get_pins -of_objects $inst -filter "name == CLK"]
  set path [lindex [find_timing_paths -to $enable -path_delay max] 0]
  if {$path eq ""} {
    puts [format "%-48s %9s" $name untimed]
    continue
  }
  set arrival [expr {[llength $clock] ? [get_property $clock arrival_max_rise] : "NaN"}]
  puts [format "%-48s %9.1f %9.1f %s" $name [sta::time_sta_ui [$path slack]] $arrival \
    [get_full_name [$path startpoint]]]
}

# the worst setup and hold into the inputs of each SRAM
puts [format "\n%-48s %9s %9s" macro "setup" "hold"]
foreach inst [get_cells -hierarchical *] {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {![llength $cell] || ![string match fake* [get_property $cell name]]} continue
  set name [get_full_name $inst]
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  set late [lindex [find_timing_paths -to $inputs -path_delay max] 0]
  set early [lindex [find_timing_paths -to $inputs -path_delay min] 0]
  puts [format "%-48s %9.1f %9.1f" $name [sta::time_sta_ui [$late slack]] [sta::time_sta_ui [$early slack]]]
}
