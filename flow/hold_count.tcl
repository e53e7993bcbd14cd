foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# as in the flow's clock-tree step
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set count [sta::endpoint_violation_count min]
set worst [sta::worst_slack_cmd min]
set total [sta::total_negative_slack_cmd min]
puts [format "HOLD %s: %d endpoints miss hold, worst %.1f ps, total %.1f ps" \
  [file tail $::env(DB)] $count [expr {1e12 * $worst}] [expr {1e12 * $total}]]
