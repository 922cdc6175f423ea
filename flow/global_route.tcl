source [file join [file dirname [info script]] setup.tcl]

# Layer adjustments
# Set here rather than before placement, because the placer reads them too
# and would inflate the cells.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -guide_file $results_dir/3_groute.guide \
  -congestion_report_file $results_dir/3_groute_congestion.rpt \
  -allow_congestion -verbose

write_db $results_dir/3_groute.odb
write_def $results_dir/3_groute.def

# Overflow at the channel mouths
# A mouth is the 60 um of a lane SRAM channel next to the spine, with 30 um
# of the spine beside it.
set core [$block getCoreArea]
set lane_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp "^u_lane\\d${sep}u_(band|label)_sram${sep}u_macro$" [$inst getName]]} {
    lappend lane_macros $inst
  }
}
set mouths {}
foreach inst $lane_macros {
  set box [$inst getBBox]
  set ceiling [$core yMax]
  foreach other $lane_macros {
    set other_box [$other getBBox]
    if {[$other_box xMin] == [$box xMin] && [$other_box yMin] >= [$box yMax] && [$other_box yMin] < $ceiling} {
      set ceiling [$other_box yMin]
    }
  }
  if {[$box xMin] <= [$core xMin]} {
    set x1 [expr {[$box xMax] / double($dbu) - 60.0}]
    set x2 [expr {[$box xMax] / double($dbu) + 30.0}]
  } else {
    set x1 [expr {[$box xMin] / double($dbu) - 30.0}]
    set x2 [expr {[$box xMin] / double($dbu) + 60.0}]
  }
  lappend mouths [list [$inst getName] $x1 [expr {[$box yMax] / double($dbu)}] $x2 [expr {$ceiling / double($dbu)}]]
}
set channel [open $results_dir/3_groute_congestion.rpt]
set congestion [read $channel]
close $channel
foreach mouth $mouths {
  set overflow([lindex $mouth 0]) 0
  set edges([lindex $mouth 0]) 0
}
foreach {- amount bx1 by1 bx2 by2} [regexp -all -inline {congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $congestion] {
  foreach mouth $mouths {
    lassign $mouth name x1 y1 x2 y2
    if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
      incr overflow($name) $amount
      incr edges($name)
    }
  }
}
set mouth_report [open $results_dir/3_groute_mouths.rpt w]
foreach mouth $mouths {
  lassign $mouth name x1 y1 x2 y2
  puts $mouth_report [format "%-32s mouth %7.1f %7.1f %7.1f %7.1f  edges %3d  overflow %3d" $name $x1 $y1 $x2 $y2 $edges($name) $overflow($name)]
}
close $mouth_report

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
