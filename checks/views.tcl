set corner [string tolower $::env(CORNER)]
set work $::env(WORK_DIR)
file mkdir $work

# parent netlist from the abstract
if {$::env(MODE) eq "model"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_lef $::env(VIEWS_DIR)/frc.lef
  set master [[ord::get_db] findMaster frc]
  if {$master eq "NULL"} {
    error "no macro frc in $::env(VIEWS_DIR)/frc.lef"
  }

  set widths {}
  set directions {}
  set lef_pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    lappend lef_pins $name
    set bus $name
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> bus bit
    dict set directions $bus [string tolower [$term getIoType]]
    if {![dict exists $widths $bus] || $bit + 1 > [dict get $widths $bus]} {
      dict set widths $bus [expr {$bit + 1}]
    }
  }

  set verilog [open $work/parent.v w]
  puts $verilog "module frc_parent ("
  puts $verilog "  [join [lsort [dict keys $widths]] ",\n  "]"
  puts $verilog ");"
  foreach bus [lsort [dict keys $widths]] {
    set width [dict get $widths $bus]
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $verilog "  [dict get $directions $bus] $range$bus;"
  }
  set connections [lmap bus [lsort [dict keys $widths]] { string cat ".$bus" "($bus)" }]
  puts $verilog "  frc u_frc (\n    [join $connections ",\n    "]\n  );"
  puts $verilog "endmodule"
  close $verilog
}

# block as Liberty model in the parent, or flat alone
# The parent's ports carry the block's names and join its pins by ideal wires, so the block alone
# takes the parent's constraints as they are. In the parent the block's port nets lose their
# parasitics, because the file names them as the block's ports.
if {$::env(MODE) eq "model"} {
  read_liberty $::env(VIEWS_DIR)/frc_$corner.lib
  set lib_pins [lmap pin [get_lib_pins frc_$corner/frc/*] { get_name $pin }]
  set missing_in_lib [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
  set missing_in_lef [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
  if {[llength $missing_in_lib] || [llength $missing_in_lef]} {
    error "pins differ: [llength $missing_in_lib] in the LEF alone ([lrange $missing_in_lib 0 4]),\
      [llength $missing_in_lef] in the Liberty alone ([lrange $missing_in_lef 0 4])"
  }
  read_verilog $work/parent.v
  link_design frc_parent
} else {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design frc
}

# parent floorplan with the block placed
# Each parent port sits on the die edge beside its block pin, on the same layer, and the wires
# between them are left ideal, so that the comparison sees the block's own timing alone.
if {$::env(MODE) eq "model"} {
  set margin 20
  set block_width [ord::dbu_to_microns [$master getWidth]]
  set block_height [ord::dbu_to_microns [$master getHeight]]
  set die_width [expr {$block_width + 2 * $margin}]
  set die_height [expr {$block_height + 2 * $margin}]
  initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
    -site asap7sc7p5t
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  place_inst -name u_frc -location "$margin $margin" -status FIRM

  set placed 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$term getBBox]
    set layer [[lindex [[lindex [$term getMPins] 0] getGeometry] 0] getTechLayer]
    set x [expr {$margin + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set y [expr {$margin + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    set edges [list [expr {$x - $margin}] [expr {$die_width - $margin - $x}] [expr {$y - $margin}] [expr {$die_height - $margin - $y}]]
    switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
      0 { set x 0 }
      1 { set x $die_width }
      2 { set y 0 }
      3 { set y $die_height }
    }
    place_pin -pin_name [$term getName] -layer [$layer getName] -location "$x $y" -force_to_die_boundary
    incr placed
  }
  check_placement -verbose
  set inst [[ord::get_db_block] findInst u_frc]
  puts "placed u_frc at [$inst getLocation] [$inst getPlacementStatus], $placed parent pins"
}

read_sdc $::env(SDC)
if {$::env(MODE) eq "flat"} {
  # the SRAMs' own derate from the block's constraints
  set sdc [open $::env(BLOCK_SDC)]
  foreach line [split [read $sdc] \n] {
    if {[string match "set_timing_derate * \\\[get_lib_cells *" $line]} {
      puts $line
      eval $line
    }
  }
  close $sdc
  read_spef $::env(SPEF)
  report_parasitic_annotation
}

# figures at the ports and clock insertion
# The file is renamed once complete, so that a session that stops leaves none.
set figures [open $work/$::env(MODE).tsv.part w]
set clock_ports [lmap clock [all_clocks] { get_name [get_property $clock sources] }]
foreach port [lsort [lmap port [all_inputs] { get_name $port }]] {
  if {$port in $clock_ports} {
    continue
  }
  foreach {side delay} {setup max hold min} {
    set slack {}
    foreach path [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      lappend slack [get_property $path slack]
    }
    set value [expr {[llength $slack] ? [format %.2f [tcl::mathfunc::min {*}$slack]] : "none"}]
    puts $figures "$side\t$port\t$value"
  }
}
foreach port [lsort [lmap port [all_outputs] { get_name $port }]] {
  foreach {side delay pick} {clock_to_output_max max max clock_to_output_min min min} {
    set arrival {}
    foreach path [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      lappend arrival [get_property $path arrival]
    }
    set value [expr {[llength $arrival] ? [format %.2f [tcl::mathfunc::$pick {*}$arrival]] : "none"}]
    puts $figures "$side\t$port\t$value"
  }
}

# The Liberty gives the insertion without derate, so both are reported without it.
unset_timing_derate
foreach clock [all_clocks] {
  with_output_to_variable report { report_clock_latency -clock $clock -include_internal_latency -digits 2 }
  puts $report
  set early {}
  set late {}
  foreach {-> min max} [regexp -all -inline -line {^\s*([-\d.]+)\s+([-\d.]+) latency$} $report] {
    lappend early $min
    lappend late $max
  }
  if {![llength $early]} {
    error "no clock latency of [get_name $clock]"
  }
  puts $figures "insertion_min\t[get_name $clock]\t[tcl::mathfunc::min {*}$early]"
  puts $figures "insertion_max\t[get_name $clock]\t[tcl::mathfunc::max {*}$late]"
}
close $figures
file rename -force $work/$::env(MODE).tsv.part $work/$::env(MODE).tsv
puts "figures written to $work/$::env(MODE).tsv"
