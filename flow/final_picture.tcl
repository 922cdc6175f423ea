# Picture of the routed DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DESIGN_DEF)

# Fill and taps are left out so that the logic and the wires show.
set options {}
foreach {control visible} {
  "Layers/*" true
  "Layers/met5" false
  "Instances/*" true
  "Instances/Physical/*" false
  "Blockages/*" false
} {
  lappend options -display_option [list $control $visible]
}
save_image -resolution 2.0 {*}$options $::env(PICTURE)
