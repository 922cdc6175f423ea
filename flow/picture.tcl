# Picture of a placed DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DESIGN_DEF)

# Display controls go with the image, because the batch session has no GUI.
set options {}
foreach {control visible} {
  "Layers/*" false
  "Layers/met4" true
  "Instances/*" true
  "Blockages/*" true
} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution 2.0 {*}$options $::env(PICTURE)
