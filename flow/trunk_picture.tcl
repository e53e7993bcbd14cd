foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the clock trunk's wires, highlighted, over the macros' outlines
proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Net -name "clknet_trunk*" -highlight 2
  gui::clear_selections
  gui::fit
  save_image -resolution 0.45 $::env(IMAGE)
}
gui::show draw false
