# Global routing of the clock-tree database with the trunk's nets under each candidate rule, to see
# which rule keeps them on M6 and M7. RULE: built (as the trunk script leaves them), wide (0.16 um on
# M6 and M7), wide_spaced (0.16 um at twice the wide-wire spacing, double spacing below).
source $::env(FRC_ROUTER_HOOKS)
read_db $::env(DB)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M2-M7
set_routing_layers -signal M2-M7
set trunk {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match clknet_trunk* [$net getName]]} {
    lappend trunk $net
  }
}
if {[llength $trunk] == 0} {
  utl::error FLW 980 "no trunk nets in $::env(DB)"
}
switch $::env(RULE) {
  built {}
  wide {
    create_ndr -name trial_wide -width {M6:M7 0.16}
  }
  wide_spaced {
    create_ndr -name trial_wide -width {M6:M7 0.16} -spacing {M2:M5 *2 M6:M7 0.144}
  }
  default {
    utl::error FLW 981 "unknown RULE $::env(RULE)"
  }
}
if {$::env(RULE) ne "built"} {
  foreach net $trunk {
    assign_ndr -ndr trial_wide -net [$net getName]
  }
}
global_route
puts "RULE $::env(RULE): [llength $trunk] trunk nets"
frc_report_layers
