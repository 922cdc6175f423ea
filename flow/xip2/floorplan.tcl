source [file join [file dirname [info script]] .. setup.tcl]

# Outline, SRAM places and channels, frozen at RTL freeze
source $::env(OUTLINE_FILE)
set die_area $outline_die
set core_area $outline_core
lassign $core_area core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Placed cell area at scan, with taps and spares
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach {kind count} $spare_kinds {
  set master [$db findMaster $kind]
  set cell_area [expr {$cell_area + 4 * $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_distance 14.0
set tap_share [expr {$site_width / (2 * $tap_distance)}]
set target_utilization 0.48

# Repair at placement grew the base's cell area by 9.8%, so the utilization
# is estimated for the repaired netlist with the base's allowance.
set repair_growth 1.10
set cell_area [expr {$cell_area * $repair_growth}]

# Macro sizes
set lane_master [[lane_macro u_band 0] getMaster]
set binning_master [[find_macro $binning_pattern] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set binning_width [expr {[$binning_master getWidth] / double($dbu)}]
set binning_height [expr {[$binning_master getHeight] / double($dbu)}]

# Vertical plan
# The binning SRAM sits on the south core edge. Every lane SRAM top edge is
# put 0.8 um above a multiple of 6.9 um, where columns of these SRAMs have
# routed; the bottom ones then stand 1.18 um off the core edge, too little
# for a row. Channels snap to the nearest height that keeps that offset.
set track_period 6.9
set top_offset 0.8

# An outline may put the SRAM top edges on a grid of its own (period and
# offset, um), such as a fixed place between two met3 tracks.
if {[info exists outline_top_grid]} {
  lassign $outline_top_grid track_period top_offset
}
proc snap_top {top} {
  set period $::track_period
  return [expr {round(($top - $::top_offset) / $period) * $period + $::top_offset}]
}
set bottom_top [expr {$core_bottom + $lane_height}]
set bottom_top [expr {[snap_top $bottom_top] < $bottom_top ? [snap_top [expr {$bottom_top + $track_period}]] : [snap_top $bottom_top]}]
set lane_bottom [expr {$bottom_top - $lane_height}]

# Channel above row k, west and east; 100 um where the port wires pass
array set channel $outline_channels
foreach side {west east} {
  set top $bottom_top
  set sram_y($side,3) $lane_bottom
  for {set row 2} {$row >= 0} {incr row -1} {
    set top [snap_top [expr {$top + $channel($side,[expr {$row + 1}]) + $lane_height}]]
    set sram_y($side,$row) [expr {$top - $lane_height}]
  }
}
set column_top [expr {$sram_y(west,0) + $lane_height}]
if {abs($column_top - ($sram_y(east,0) + $lane_height)) > 0.001} {
  error "west and east columns differ in height"
}
set planned_top [expr {$core_bottom + ceil(($column_top + $channel(west,0) - $core_bottom) / $row_height) * $row_height}]
if {abs($planned_top - $core_top) > 0.001} {
  error [format "the SRAM columns and channels end at %.2f um, the frozen core at %.2f um" $planned_top $core_top]
}

# Channel strips and keep-outs, as rectangles relative to a column's own
# spine edge (x is distance from that edge, growing outward)
set strip_height [expr {4 * $row_height}]
set mouth_length 60.0
set halo $macro_halo
set keepouts {}
set halos {}
foreach side {west east} {
  for {set row 0} {$row < 4} {incr row} {
    set floor [expr {$sram_y($side,$row) + $lane_height}]
    set ceiling [expr {$row == 0 ? $core_top : $sram_y($side,[expr {$row - 1}])}]
    set strip_top [expr {$floor + $halo + $strip_height}]
    lappend halos [list $side 0 $floor $lane_width [expr {$floor + $halo}]]
    lappend halos [list $side [expr {-$halo}] $sram_y($side,$row) 0 [expr {$sram_y($side,$row) + $lane_height}]]
    if {$channel($side,$row) > 60} {
      lappend keepouts [list $side $mouth_length $strip_top $lane_width $ceiling]
      lappend keepouts [list $side 0 [expr {$ceiling - $halo}] $mouth_length $ceiling]
    } else {
      lappend keepouts [list $side 0 $strip_top $lane_width $ceiling]
    }
  }
  lappend keepouts [list $side 0 $core_bottom $lane_width $lane_bottom]
}

# Utilization in the frozen outline
# Available area = core area - macros - halos - keep-outs. The rectangles
# above are disjoint, so their areas add up.
set blocked [expr {8 * $lane_width * $lane_height + $binning_width * $binning_height}]
set blocked [expr {$blocked + 2 * $halo * ($binning_height + $halo) + $binning_width * $halo}]
foreach rect [concat $halos $keepouts] {
  lassign $rect side x1 y1 x2 y2
  set blocked [expr {$blocked + ($x2 - $x1) * ($y2 - $y1)}]
}
set available [expr {$core_width * $core_height - $blocked}]
set utilization [expr {100 * ($cell_area / $available + $tap_share)}]
set spine_width [expr {$core_width - 2 * $lane_width}]
puts [format "floorplan: cells %.0f um2, blocked %.0f um2, available %.0f um2, spine %.2f um, core %.2f x %.2f um" \
  $cell_area $blocked $available $spine_width $core_width $core_height]
puts [format "floorplan: utilization %.1f%% in the frozen outline, target %.0f%%" $utilization [expr {100 * $target_utilization}]]

initialize_floorplan -site $site_name -die_area $die_area -core_area $core_area

foreach {layer x_offset x_pitch y_offset y_pitch} $track_table {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# Macros
# In R0 the port-0 data pins are on the bottom edge and address and control
# on the left. S puts data on top and control east (west column), FS data
# on top and control west (east column and the binning SRAM).
proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
  $inst setPlacementStatus FIRM
}
# Each SRAM goes to its place in the outline file, which must be the one
# that the columns, channels and spine give.
foreach {name x y orient} $outline_macros {
  set planned($name) [list $x $y $orient]
}
proc frozen_place {inst x y orient} {
  set name [string map {/ .} [$inst getName]]
  if {![info exists ::planned($name)]} {
    error "$name has no place in $::env(OUTLINE_FILE)"
  }
  lassign $::planned($name) frozen_x frozen_y frozen_orient
  if {abs($frozen_x - $x) > 0.001 || abs($frozen_y - $y) > 0.001 || $frozen_orient ne $orient} {
    error [format "%s is at (%.2f %.2f) %s in %s, the plan gives (%.2f %.2f) %s" \
      $name $frozen_x $frozen_y $frozen_orient $::env(OUTLINE_FILE) $x $y $orient]
  }
  place_sram $inst $frozen_x $frozen_y $frozen_orient
  unset ::planned($name)
}
for {set row 0} {$row < 4} {incr row} {
  frozen_place [lane_macro u_band $row] $core_left $sram_y(west,$row) R180
  frozen_place [lane_macro u_label $row] \
    [expr {$core_right - $lane_width}] $sram_y(east,$row) MX
}
set binning_x [expr {$core_left + $lane_width + round(($spine_width - $binning_width) / 2 / $site_width) * $site_width}]
frozen_place [find_macro $binning_pattern] $binning_x $core_bottom MX
if {[array size planned] > 0} {
  error "$::env(OUTLINE_FILE) places [array names planned], which the design does not hold"
}

# Halos and keep-outs
proc add_blockage {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
foreach rect [concat $halos $keepouts] {
  lassign $rect side x1 y1 x2 y2
  if {$side eq "west"} {
    set edge [expr {$core_left + $lane_width}]
    add_blockage [expr {$edge - $x2}] $y1 [expr {$edge - $x1}] $y2
  } else {
    set edge [expr {$core_right - $lane_width}]
    add_blockage [expr {$edge + $x1}] $y1 [expr {$edge + $x2}] $y2
  }
}
set binning_top [expr {$core_bottom + $binning_height}]
add_blockage [expr {$binning_x - $halo}] $core_bottom $binning_x [expr {$binning_top + $halo}]
add_blockage [expr {$binning_x + $binning_width}] $core_bottom [expr {$binning_x + $binning_width + $halo}] [expr {$binning_top + $halo}]
add_blockage $binning_x $binning_top [expr {$binning_x + $binning_width}] [expr {$binning_top + $halo}]

# Rows
# Rows under keep-outs would still get taps, so every row is cut where a
# macro or blockage overlaps it, and pieces shorter than 14 um are dropped
# because they cannot hold a tap at the kit's distance.
set site_dbu [$site getWidth]
set min_row_sites [expr {int(ceil(14.0 * $dbu / $site_dbu))}]
set obstacles {}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach obstacle $obstacles {
    if {[$obstacle yMin] < [$box yMax] && [$obstacle yMax] > [$box yMin]
        && [$obstacle xMin] < [$box xMax] && [$obstacle xMax] > [$box xMin]} {
      lappend cuts [list [$obstacle xMin] [$obstacle xMax]]
    }
  }
  if {$cuts eq ""} {
    continue
  }
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set start $origin_x
  set pieces {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_left cut_right
    if {$cut_left > $start} {
      lappend pieces [list $start $cut_left]
    }
    set start [expr {max($start, $cut_right)}]
  }
  if {$start < [$box xMax]} {
    lappend pieces [list $start [$box xMax]]
  }
  odb::dbRow_destroy $row
  foreach piece $pieces {
    lassign $piece left right
    set first [expr {$origin_x + int(ceil(double($left - $origin_x) / $site_dbu)) * $site_dbu}]
    set sites [expr {($right - $first) / $site_dbu}]
    if {$sites >= $min_row_sites} {
      odb::dbRow_create $block ROW_CUT_$row_index $site $first $origin_y $orient HORIZONTAL $sites $site_dbu
      incr row_index
    }
  }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $halo -halo_width_y $halo

# Pins
constrain_pins

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
