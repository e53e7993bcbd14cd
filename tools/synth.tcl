# gatesyn script: gatesyn tools/synth.tcl OUT_DIR RTL_FILES...
lassign $argv out_dir
set rtl_files [lrange $argv 1 end]
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

set threads 8
if {[info exists ::env(TOOL_THREADS)]} {
  set threads $::env(TOOL_THREADS)
}
set_thread_count $threads

# slow corner, three thresholds; the first library sets ps
foreach vt {R L SL} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the swap after floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# registers keep their names and polarity so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  read_rtl -top frc -parameter LANES=$::env(LANES) {*}$rtl_files
} else {
  read_rtl -top frc {*}$rtl_files
}
read_sdc -read_dir /opt/signoff constraints/frc_func.sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat $out_dir/frc.v
