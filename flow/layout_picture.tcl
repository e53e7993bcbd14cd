foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# units in colour under the M8 and M9 straps, the top of the clock tree and the pins; the signal
# layers stay off, since drawn solid they hide the floorplan
proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M8" visible true
  gui::set_display_controls "Layers/M9" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set group 0
  foreach units {u_encoder u_packer u_decoder u_readmerge u_evict {u_gather u_intake} {u_apb u_regs} u_block_store} {
    foreach unit $units {
      select -type Inst -name "$unit.*" -highlight $group
    }
    incr group
  }
  select -type BTerm -name "*" -highlight 6
  foreach pattern $::env(CLOCK_NETS) {
    select -type Net -name $pattern -highlight 7
  }
  gui::clear_selections
  gui::fit
  save_image -resolution 0.3 $::env(IMAGE)
}
gui::show draw false
