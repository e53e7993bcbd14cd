# hold buffers go in after the slew repair, and one on a wide SRAM mask net broke the slew limit
repair_design_helper
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hook.rpt
estimate_parasitics -global_routing

report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# trunk nets that left M6 and M7
if {$::env(FRC_CLOCK_TRUNK) eq "1"} {
  source $::env(FRC_ROUTER_HOOKS)
  frc_report_layer_misses
}
