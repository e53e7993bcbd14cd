package require json

proc fail {message} {
  puts "IDLE_POWER FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

set netlist [setting IDLE_NETLIST]
set spef [setting IDLE_SPEF]
set sdc [setting IDLE_SDC]
set vcd [setting IDLE_VCD]
set scope [setting IDLE_SCOPE frc_idle_tb/dut]
set out [setting IDLE_OUT]
set min_coverage [setting IDLE_MIN_COVERAGE 0.95]
set lib_dir [setting IDLE_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set macro_mw [setting IDLE_MACRO_MW none]
foreach file [list $netlist $spef $sdc $vcd] {
  if {![file readable $file]} { fail "cannot read $file" }
}
file mkdir $out

# libraries, tt corner
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain -directory $lib_dir asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} { fail "expected one $group $vt TT library in $lib_dir, found [llength $found]" }
    lappend libraries [lindex $found 0]
  }
}

# The srams' Liberty is read as the kit has it. Sign-off's power run reads their read-data arcs
# as combinational, which with activity from a vcd lets the engine carry the clock's activity
# onto read data that never moves in the simulation, about 4.8 mW of switching when idle.
foreach macro {fakeregfile_64x64 fakeram7_64x256} {
  lappend libraries $lib_dir/$macro.lib
}

suppress_message STA 1212
foreach library $libraries {
  if {![file readable $library]} { fail "cannot read $library" }
  read_liberty $library
}

# design and parasitics
set lef_dir [setting IDLE_LEF_DIR $::env(FLOW_HOME)/platforms/asap7/lef]
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeregfile_64x64 fakeram7_64x256} { read_lef $lef_dir/$macro.lef }
read_verilog $netlist
link_design frc
if {[catch {read_spef $spef} message]} { fail "spef: $message" }

# constraints of the functional mode, on the built clock tree
# The port budgets are left on the clock alone, without the mean arrival's reference pin,
# because they change no slew or activity and the arrival search takes minutes.
set ::clock_tree_built 0
if {[catch {source $sdc} message]} { fail "sdc: $message" }
foreach clock [all_clocks] { set_propagated_clock $clock }

# activity
if {[catch {read_vcd -scope $scope $vcd} message]} { fail "vcd: $message" }
with_output_to_variable annotation { report_activity_annotation -report_unannotated }
set report [open $out/activity_annotation.txt w]
puts $report $annotation
close $report

set counts {}
set unannotated {}
set listing 0
foreach line [split $annotation \n] {
  if {[string match "Unannotated pins:*" $line]} {
    set listing 1
  } elseif {$listing} {
    if {[string trim $line] ne ""} { dict set unannotated [string trim $line] 1 }
  } elseif {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    dict set counts $source $count
  }
}
if {![dict exists $counts vcd]} { fail "no vcd count in the activity annotation report" }
set all_pins [tcl::mathop::+ {*}[dict values $counts]]
set vcd_pins [dict get $counts vcd]
set coverage [expr {double($vcd_pins) / $all_pins}]
puts [format "IDLE_POWER activity %d of %d pins from the vcd (%.2f%%)" $vcd_pins $all_pins [expr {100 * $coverage}]]

set faults {}
if {$coverage < $min_coverage} {
  lappend faults [format "activity covers %.2f%% of the pins, below %.0f%%" [expr {100 * $coverage}] [expr {100 * $min_coverage}]]
}
set missing_inputs {}
foreach port [all_inputs] {
  if {[dict exists $unannotated [get_full_name $port]]} { lappend missing_inputs [get_full_name $port] }
}
if {[llength $missing_inputs]} {
  lappend faults "[llength $missing_inputs] inputs without activity ([join [lrange $missing_inputs 0 4] {, }] ...)"
}
if {[llength $faults]} { fail [join $faults {, }] }

# power by group
with_output_to_variable text { report_power -format json -digits 9 }
set file [open $out/power.json w]
puts $file $text
close $file
report_power -digits 4 > $out/power.txt
set power [json::json2dict $text]
puts [format "%-14s %10s %10s %10s %10s" group internal switching leakage total]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  set key [string tolower $group]
  if {![dict exists $power $group]} { fail "no $key group in the power report" }
  set values {}
  foreach part {internal switching leakage total} {
    lappend values [expr {1e3 * [dict get $power $group $part]}]
  }
  set mw($key) [lindex $values 3]
  puts [format "%-14s %10.4f %10.4f %10.4f %10.4f mW" $key {*}$values]
}

# each sram, with the allowance that the sign-off limits add to each instance of its macro
set allowance 0.0
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set cell [get_property $inst ref_name]
  set values [lmap value [sta::instance_power $inst [sta::cmd_scene]] { expr {1e3 * $value} }]
  if {[llength $values] != 4} { fail "no power of [get_full_name $inst]" }
  set added 0.0
  if {$macro_mw ne "none"} {
    if {![dict exists $macro_mw $cell]} { fail "no allowance for $cell" }
    set added [dict get $macro_mw $cell]
  }
  set allowance [expr {$allowance + $added}]
  puts [format "sram %-40s %-18s %10.4f %10.4f %10.4f %10.4f mW, allowance %.3f mW" \
    [get_full_name $inst] $cell {*}$values $added]
}

set macro [expr {$mw(macro) + $allowance}]
set total [expr {$mw(total) + $allowance}]
puts [format "IDLE_POWER macro %.3f mW from liberty and %.3f mW of allowance" $mw(macro) $allowance]
puts [format "IDLE_POWER total %.3f mW (sequential %.3f, combinational %.3f, clock %.3f, macro %.3f)" \
  $total $mw(sequential) $mw(combinational) $mw(clock) $macro]
