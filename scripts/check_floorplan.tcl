# Floorplan and scan targets on a placed DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DESIGN_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Outline, frozen at RTL freeze. A derivative's OUTLINE_FILE gives its own,
# with the SRAM places.
set outline_kind frozen
set outline_die {0 0 2758.16 1969.28}
set outline_core {10.12 10.88 2748.04 1958.40}
if {[info exists ::env(OUTLINE_FILE)]} {
  source $::env(OUTLINE_FILE)
}

# Union area of rectangles clipped to a box, by coordinate compression
proc union_area {rects clip} {
  lassign $clip cx1 cy1 cx2 cy2
  set xs [list $cx1 $cx2]
  set ys [list $cy1 $cy2]
  set clipped {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set x1 [expr {max($x1, $cx1)}]
    set y1 [expr {max($y1, $cy1)}]
    set x2 [expr {min($x2, $cx2)}]
    set y2 [expr {min($y2, $cy2)}]
    if {$x1 < $x2 && $y1 < $y2} {
      lappend clipped [list $x1 $y1 $x2 $y2]
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach rect $clipped {
        lassign $rect x1 y1 x2 y2
        if {$x1 <= $xa && $xb <= $x2 && $y1 <= $ya && $yb <= $y2} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# Macros
set sep {[./]}
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[regexp "^u_lane\\d${sep}u_band_sram${sep}u_macro$" $name]} {
    verdict [expr {$orient eq "R180" && [$box xMin] == [$core xMin]}] "macro $name is S on the west core edge"
  } elseif {[regexp "^u_lane\\d${sep}u_label_sram${sep}u_macro$" $name]} {
    verdict [expr {$orient eq "MX" && [$box xMax] == [$core xMax]}] "macro $name is FS on the east core edge"
  } elseif {[regexp "^u_binning${sep}u_sram${sep}u_macro$" $name]} {
    verdict [expr {$orient eq "MX" && [$box yMin] == [$core yMin]}] "macro $name is FS on the south core edge"
  } else {
    verdict 0 "macro $name is one of the nine SRAMs"
  }
}
verdict [expr {[llength $macros] == 9}] "nine macros ([llength $macros])"

# The lane SRAMs' data edge against the met3 tracks. The abstract blocks met3
# from 0.62 um inside that edge, and the router left spacing faults at the
# data pins where the edge stood 0.26 to 0.44 um above the track below it
# (run xip2b-pass-1). Every clean layout so far has it 0.5 to 0.68 um or at
# most 0.17 um above.
set met3 [[ord::get_db_tech] findLayer met3]
set met3_grid [$block findTrackGrid $met3]
lassign [$met3_grid getGridPatternY 0] met3_origin met3_count met3_step
foreach inst $macros {
  set name [$inst getName]
  if {![regexp "^u_lane\\d${sep}u_(band|label)_sram${sep}u_macro$" $name]} {
    continue
  }
  set edge [[$inst getBBox] yMax]
  set offset [um [expr {($edge - $met3_origin) % $met3_step}]]
  verdict [expr {$offset <= 0.17 || $offset >= 0.5}] [format "macro %s data edge %.2f um above a met3 track" $name $offset]
}
if {[info exists outline_macros]} {
  foreach {name x y orient} $outline_macros {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      verdict 0 "macro $name of $::env(OUTLINE_FILE) is in the design"
      continue
    }
    lassign [$inst getLocation] placed_x placed_y
    verdict [expr {$placed_x == round($x * $dbu) && $placed_y == round($y * $dbu) && [$inst getOrient] eq $orient}] \
      [format "macro %s at (%.2f %.2f) %s, frozen (%.2f %.2f) %s" $name [um $placed_x] [um $placed_y] [$inst getOrient] $x $y $orient]
  }
}

# Keep-outs
# Every channel above a lane SRAM is mostly blocked, with room left open
# along the SRAM data edge.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set lane_macros {}
foreach inst $macros {
  if {[regexp "^u_lane\\d${sep}u_(band|label)_sram${sep}u_macro$" [$inst getName]]} {
    lappend lane_macros $inst
  }
}
foreach inst $lane_macros {
  set box [$inst getBBox]
  set ceiling [$core yMax]
  foreach other $lane_macros {
    set other_box [$other getBBox]
    if {[$other_box xMin] == [$box xMin] && [$other_box yMin] > [$box yMax] && [$other_box yMin] < $ceiling} {
      set ceiling [$other_box yMin]
    }
  }
  set channel [list [um [$box xMin]] [um [$box yMax]] [um [$box xMax]] [um $ceiling]]
  lassign $channel x1 y1 x2 y2
  set share [expr {[union_area $blockages $channel] / (($x2 - $x1) * ($y2 - $y1))}]
  verdict [expr {$share >= 0.5 && $share <= 0.95}] [format "channel above %s is %.0f%% keep-out" [$inst getName] [expr {100 * $share}]]
}

# Utilization over the area left after macros, halos and keep-outs
set obstacles $blockages
foreach inst $macros {
  set box [$inst getBBox]
  lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set available [expr {([um [$core dx]]) * ([um [$core dy]]) - [union_area $obstacles $core_box]}]
set utilization [expr {100 * $cell_area / $available}]
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
verdict [expr {abs($utilization - $target) <= $tolerance}] \
  [format "utilization %.1f%% of %.0f um2 in the %s outline (target %s +- %s)" $utilization $available $outline_kind $target $tolerance]

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
verdict [expr {$aspect <= 1.6}] [format "die %.2f x %.2f um, aspect %.3f" $width $height $aspect]
proc same_box {box frozen} {
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] edge $frozen {
    if {$value != round($edge * $::dbu)} {
      return 0
    }
  }
  return 1
}
proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc list_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" {*}$box]
}
verdict [same_box $die $outline_die] "die [box_text $die], $outline_kind [list_text $outline_die]"
verdict [same_box $core $outline_core] "core [box_text $core], $outline_kind [list_text $outline_core]"

# Pin sides
set sides_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match pix_* $name]} {
    set wanted west
  } elseif {[string match res_* $name]} {
    set wanted east
  } else {
    set wanted north
  }
  set side none
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      }
      if {[[$box getTechLayer] getName] eq "met5"} {
        verdict 0 "pin $name is on met5"
      }
    }
  }
  if {$side ne $wanted} {
    verdict 0 "pin $name is on the $side edge, not $wanted"
    set sides_ok 0
  }
}
verdict $sides_ok "pins pix_* west, res_* east, the rest north, none south"

# Pin order
# Each pin must sit on its edge and layer at the file's position, and the pins
# of each edge must follow the file's order with at least 2 um between centres.
proc pin_place {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return {none none 0}
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge none
  }
  if {$edge in {north south}} {
    set position [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  } else {
    set position [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return [list $edge $layer $position]
}
set listed {}
set order_ok 1
array set placed {west {} east {} north {} south {} none {}}
set file [open $::env(PIN_ORDER)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge order layer position name
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    verdict 0 "pin order names $name, which is not a port"
    set order_ok 0
    continue
  }
  if {[dict exists $listed $name] || $edge ni {west east north}} {
    verdict 0 "pin order line '$line' repeats a pin or names no edge for pins"
    set order_ok 0
    continue
  }
  dict set listed $name 1
  lassign [pin_place $bterm] placed_edge placed_layer placed_position
  if {$placed_edge ne $edge || $placed_layer ne $layer || abs($placed_position - $position) > 0.005} {
    verdict 0 [format "pin %s is at %s %s %.3f um, not %s %s %.2f um" $name \
      $placed_edge $placed_layer $placed_position $edge $layer $position]
    set order_ok 0
  }
  lappend written($edge) [list $order $name]
  lappend placed($placed_edge) [list $placed_position $name]
}
close $file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    verdict 0 "pin [$bterm getName] is missing from $::env(PIN_ORDER)"
    set order_ok 0
  }
}
foreach edge [array names written] {
  set wanted {}
  foreach entry [lsort -integer -index 0 $written($edge)] {
    lappend wanted [lindex $entry 1]
  }
  set found {}
  set closest 1e9
  set previous ""
  foreach entry [lsort -real -index 0 $placed($edge)] {
    lassign $entry position name
    lappend found $name
    if {$previous ne ""} {
      set closest [expr {min($closest, $position - $previous)}]
    }
    set previous $position
  }
  if {$found ne $wanted} {
    verdict 0 "pins on the $edge edge are out of the written order"
    set order_ok 0
  }
  if {$closest < 2.0} {
    verdict 0 [format "pins on the $edge edge are %.2f um apart, under 2 um" $closest]
    set order_ok 0
  }
}
verdict $order_ok "pins at their places in $::env(PIN_ORDER) ([dict size $listed] pins)"

# Layers
verdict [expr {$::env(MAX_ROUTING_LAYER) eq "met4"}] "max routing layer $::env(MAX_ROUTING_LAYER)"
set met5_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } elseif {[$box isVia]} {
        set layer [[$box getBlockVia] getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] eq "met5"} {
        incr met5_shapes
      }
    }
  }
}
verdict [expr {$met5_shapes == 0}] "no supply shapes on met5 ($met5_shapes)"

# Scan chains
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Nets of the same polarity reached from a net through the buffers and
# inverter pairs that repair inserts
proc buffered_nets {net} {
  set queue [list [list $net 0]]
  set seen [list [list $net 0]]
  set reached {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] current parity
    if {$parity == 0} {
      lappend reached $current
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {__(inv|clkinv|bufinv)_} $master]} {
        set output [$inst findITerm Y]
        set next_parity [expr {1 - $parity}]
      } elseif {[regexp {__(buf|clkbuf|clkdlybuf4s|dlygate|dlymetal)} $master]} {
        set output [$inst findITerm X]
        set next_parity $parity
      } else {
        continue
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set item [list [$output getNet] $next_parity]
      if {[lsearch -exact $seen $item] < 0} {
        lappend seen $item
        lappend queue $item
      }
    }
  }
  return $reached
}

set scan_flops 0
set enable_nets [buffered_nets [[$block findBTerm scan_en] getNet]]
set enable_ok 1
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && ![string match *sdlclkp* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[lsearch -exact $enable_nets [$sce getNet]] < 0} {
      set enable_ok 0
    }
  }
}
verdict $enable_ok "scan_en reaches every scan flop"
set chained 0
set core_lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set flops {}
  set domains {}
  set ends_at_port 0
  while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
    set next ""
    foreach reached [buffered_nets $net] {
      if {[lsearch [$reached getBTerms] $scan_out] >= 0} {
        set ends_at_port 1
      }
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$ends_at_port} {
      break
    }
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set clock_pin [$next findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$next findITerm CLK_N]
    }
    lappend domains [clock_root $clock_pin]
    set net [[$next findITerm Q] getNet]
  }
  set complete [expr {$ends_at_port && [llength $flops] > 0}]
  verdict $complete "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through [llength $flops] flops"
  if {!$complete} {
    continue
  }
  incr chained [llength $flops]
  set wanted [expr {$chain == 8 ? "clk_ring" : "clk_core"}]
  verdict [expr {[lsort -unique $domains] eq $wanted}] "chain $chain holds only $wanted flops"
  verdict [expr {![regexp first_stage [[lindex $flops end] getName]]}] "chain $chain does not end on a synchronizer first stage"
  if {$chain < 8} {
    lappend core_lengths [llength $flops]
  }
}
if {[llength $core_lengths] == 8} {
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  verdict [expr {$longest - $shortest <= 0.01 * $longest}] "clk_core chains $shortest to $longest flops, within 1%"
}
verdict [expr {$chained == $scan_flops}] "every scan flop is on a chain ($chained of $scan_flops)"

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
