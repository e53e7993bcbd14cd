foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cut resistance in ohms, from the platform's via values
set cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The rules hold one model, which sign-off extracts at every corner, so each corner's file
# carries the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(VIEWS_DIR)/frc_[string tolower [lindex $::env(CORNERS) 0]].spef
write_spef $spef

# The date is blanked, so that the file and its checksum repeat from one build to the next.
exec sed -i {1,10s/^\*DATE .*/*DATE ""/} $spef
foreach corner [lrange $::env(CORNERS) 1 end] {
  file copy -force $spef $::env(VIEWS_DIR)/frc_[string tolower $corner].spef
}
