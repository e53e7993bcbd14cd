# the platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The scan stitch names its port buffers and their nets with bare brackets (scan_in_buffer[3]), which
# the final netlist and SPEF read as bus bits, and it leaves the tie net that once drove scan_out[0]
# under the port's name. Such instances and nets are renamed without brackets.
proc flat_name {name} {
  string map {[ _ ] {}} $name
}
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {(^|[^\\])\[} [$inst getName]]} {
    $inst rename [flat_name [$inst getName]]
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {(^|[^\\])\[} $name]} continue
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] eq $net} continue
  $net rename [flat_name $name]
  incr renamed
}
utl::info FLW 940 "$renamed instances and nets renamed without brackets"

# trunk nets that left M6 and M7
if {$::env(FRC_CLOCK_TRUNK) eq "1"} {
  source $::env(FRC_ROUTER_HOOKS)
  frc_report_layer_misses
}
