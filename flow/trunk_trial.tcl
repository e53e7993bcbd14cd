foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set flow [file dirname [file normalize [info script]]]
# the tree as built, before any repair
proc repair_timing_helper {} {}
source $flow/cts_pre.tcl
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
detailed_placement
set ::env(FRC_SDC) $::env(SDC)
source $flow/cts_post.tcl
write_db $::env(OUT)
