# Trial of the placed clock trunk on the placed database: the SRAM clock pins are held back as in the
# flow, the trunk is built (flow/clock_trunk.tcl), the tree builder builds from the taps, the SRAM
# clock pins get their buffers (flow/cts_post.tcl, without its timing repair), and the result is
# written for the clock-tree check. Inputs: LIBS, IN (placed database), SDC, PLATFORM_DIR, CTS_ARGS,
# OUT. The flow itself builds the tree from the port.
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
source $flow/clock_trunk.tcl
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
detailed_placement
set ::env(FRC_SDC) $::env(SDC)
source $flow/cts_post.tcl
write_db $::env(OUT)
