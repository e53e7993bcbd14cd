# the router's own commands that the layout scripts reach through these procs

# routing layers of nets, kept by the global and detailed router
proc frc_route_on_layers {names layers} {
  set_net_routing -layers $layers [get_nets $names]
}

proc frc_route_on_any_layer {names} {
  set_net_routing -reset [get_nets $names]
}

# nets that left the layers given to them
proc frc_report_layer_misses {} {
  report_net_routing -violators
}

# tree-builder options that keep the trees standing when the flow's own call comes
set ::frc_keep_tree_args {-keep_tree -apply_ndr none}

# nets that were given layers, with the length on and off them
proc frc_report_layers {} {
  report_net_routing
}

# hold and limits on extracted parasitics of the routed design, routed and extracted again round by round
proc frc_repair_routed_hold {hold_margin rules} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] -rounds 3
}

# extracted parasitics handed to the timer
proc frc_extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}
