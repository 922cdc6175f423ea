# Pictures of the routed ECO layout, whole and around lane 1's merge table,
# and the boxes of the changed cells in each, which scripts/mark_cells.py
# draws over them

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DESIGN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Changed cells, and the box around lane 1's cone cells and spares
set changed [split [string trim [read [open $::env(CHANGED_CELLS)]]] "\n"]
set boxes [open $::env(CELL_BOXES) w]
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
foreach name $changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco picture: no instance $name"
  }
  set box [$inst getBBox]
  puts $boxes [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[string match u_lane1.u_merge_table.eco_cell* $name] || [string match spare_lane1_* $name]} {
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
close $boxes

# Wires are left out, so that the cells show
set options {}
foreach {control visible} {
  "Layers/*" false
  "Instances/*" true
  "Instances/Physical/*" false
  "Blockages/*" false
} {
  lappend options -display_option [list $control $visible]
}
set die [$block getDieArea]
set whole [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $whole -resolution 2.0 {*}$options $::env(PICTURE)

set margin [expr {20 * $dbu}]
set close [list [expr {($x1 - $margin) / double($dbu)}] [expr {($y1 - $margin) / double($dbu)}] \
  [expr {($x2 + $margin) / double($dbu)}] [expr {($y2 + $margin) / double($dbu)}]]
save_image -area $close -resolution 0.1 {*}$options $::env(CLOSE_PICTURE)
set areas [open $::env(PICTURE_AREAS) w]
puts $areas "$whole\n$close"
close $areas
