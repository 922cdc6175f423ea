# Picture of a placed DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DESIGN_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/met4" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -resolution 2.0 $::env(PICTURE)
