# The clock-tree step's hooks alone on the placed database: the SRAM clock pins are held back, the
# trunk and the trees under it are built (flow/cts_pre.tcl, flow/clock_trunk.tcl), the SRAM clock pins
# get their buffers (flow/cts_post.tcl, without its timing repair), and the result is written for the
# clock-tree check, in about a minute. Inputs: LIBS, IN (placed database), SDC, PLATFORM_DIR, CTS_ARGS,
# OUT.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set flow [file dirname [file normalize [info script]]]
# the trial times the tree as built, before any repair
proc repair_timing_helper {} {}
source $flow/cts_pre.tcl
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
detailed_placement
set ::env(FRC_SDC) $::env(SDC)
source $flow/cts_post.tcl
write_db $::env(OUT)
