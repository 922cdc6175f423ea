source [file join [file dirname [info script]] .. setup.tcl]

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
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set site_width [expr {$site_dbu / double($dbu)}]
set row_height [expr {$row_dbu / double($dbu)}]
set tap_distance 14.0
set tap_share [expr {$site_width / (2 * $tap_distance)}]
set target_utilization 0.48

# Repair at placement grew the base's cell area by 9.8%, so the outline is
# sized for the repaired netlist with the base's allowance.
set repair_growth 1.10
set cell_area [expr {$cell_area * $repair_growth}]

# Macro sizes
set lane_master [[lane_macro u_band 0] getMaster]
set binning_master [[find_macro $binning_pattern] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set binning_width [expr {[$binning_master getWidth] / double($dbu)}]
set binning_height [expr {[$binning_master getHeight] / double($dbu)}]

# Die margin beyond the core on every side, the base's 22 sites and 4 rows
set margin_sites 22
set margin_rows 4
set core_left [expr {$margin_sites * $site_width}]
set core_bottom [expr {$margin_rows * $row_height}]

# Vertical plan
# As in the base: the binning SRAM sits on the south core edge, and every
# lane SRAM top edge is put 0.8 um above a multiple of 6.9 um, where columns
# of these SRAMs have routed. Channels snap to the nearest height that keeps
# that offset. When the outline must grow in height, every channel gets the
# same extra height, so the columns stay equal and each lane's logic stays
# level with its own SRAMs.
set track_period 6.9
set top_offset 0.8
proc snap_top {top} {
  set period $::track_period
  return [expr {round(($top - $::top_offset) / $period) * $period + $::top_offset}]
}

# Channel above row k, west and east; 100 um where the port wires pass
array set base_channel {
  west,0 60 west,1 60 west,2 60 west,3 100
  east,0 60 east,1 60 east,2 100 east,3 60
}

proc vertical_plan {extra} {
  global base_channel channel sram_y
  foreach key [array names base_channel] {
    set channel($key) [expr {$base_channel($key) + $extra}]
  }
  set bottom_top [expr {$::core_bottom + $::lane_height}]
  set bottom_top [expr {[snap_top $bottom_top] < $bottom_top ? [snap_top [expr {$bottom_top + $::track_period}]] : [snap_top $bottom_top]}]
  set ::lane_bottom [expr {$bottom_top - $::lane_height}]
  foreach side {west east} {
    set top $bottom_top
    set sram_y($side,3) $::lane_bottom
    for {set row 2} {$row >= 0} {incr row -1} {
      set top [snap_top [expr {$top + $channel($side,[expr {$row + 1}]) + $::lane_height}]]
      set sram_y($side,$row) [expr {$top - $::lane_height}]
    }
  }
  set column_top [expr {$sram_y(west,0) + $::lane_height}]
  if {abs($column_top - ($sram_y(east,0) + $::lane_height)) > 0.001} {
    error "west and east columns differ in height"
  }
  set ::top_rows [expr {$::margin_rows + int(ceil(($column_top + $channel(west,0) - $::core_bottom) / $::row_height - 1e-9))}]
  set ::core_top [expr {$::top_rows * $::row_height}]
}

# Channel of a column from the SRAM of row k up to the next SRAM or the core top
proc channel_span {side row} {
  global sram_y
  set floor [expr {$sram_y($side,$row) + $::lane_height}]
  set ceiling [expr {$row == 0 ? $::core_top : $sram_y($side,[expr {$row - 1}])}]
  return [list $floor $ceiling]
}

# Channel strips and keep-outs, as rectangles relative to a column's own
# spine edge (x is distance from that edge, growing outward)
set strip_height [expr {4 * $row_height}]
set mouth_length 60.0
set halo $macro_halo
proc channel_rectangles {} {
  global channel sram_y halos keepouts
  set halo $::halo
  set halos {}
  set keepouts {}
  foreach side {west east} {
    for {set row 0} {$row < 4} {incr row} {
      lassign [channel_span $side $row] floor ceiling
      set strip_top [expr {$floor + $halo + $::strip_height}]
      lappend halos [list $side 0 $floor $::lane_width [expr {$floor + $halo}]]
      lappend halos [list $side [expr {-$halo}] $sram_y($side,$row) 0 [expr {$sram_y($side,$row) + $::lane_height}]]
      if {$channel($side,$row) > 60} {
        lappend keepouts [list $side $::mouth_length $strip_top $::lane_width $ceiling]
        lappend keepouts [list $side 0 [expr {$ceiling - $halo}] $::mouth_length $ceiling]
      } else {
        lappend keepouts [list $side 0 $strip_top $::lane_width $ceiling]
      }
    }
    lappend keepouts [list $side 0 $::core_bottom $::lane_width $::lane_bottom]
  }
}

# Area of the macros, halos and keep-outs, none of which depends on the
# spine width. The rectangles are disjoint, so their areas add up.
proc blocked_area {} {
  channel_rectangles
  set halo $::halo
  set blocked [expr {8 * $::lane_width * $::lane_height + $::binning_width * $::binning_height}]
  set blocked [expr {$blocked + 2 * $halo * ($::binning_height + $halo) + $::binning_width * $halo}]
  foreach rect [concat $::halos $::keepouts] {
    lassign $rect side x1 y1 x2 y2
    set blocked [expr {$blocked + ($x2 - $x1) * ($y2 - $y1)}]
  }
  return $blocked
}

# Port channels of the base plan, kept for the pins below
vertical_plan 0
foreach side {west east} {
  for {set row 0} {$row < 4} {incr row} {
    set base_span($side,$row) [channel_span $side $row]
  }
}

# Outline
# Available area = core area - macros - halos - keep-outs, and the spine is
# as wide as 48% of that area needs for the cells and taps. The spine never
# narrows below the binning SRAM with its halos and 40 um on each side, for
# lane 3's control wires. Where the die would pass the aspect limit, the
# channels grow by one track period at a time, which adds spine height and
# takes spine width back.
set aspect_max $::env(ASPECT_MAX)
set needed [expr {$cell_area / ($target_utilization - $tap_share)}]
set spine_least [expr {$binning_width + 2 * $halo + 2 * 40.0}]
set extra 0.0
while 1 {
  vertical_plan $extra
  set blocked [blocked_area]
  set core_height [expr {$core_top - $core_bottom}]
  set spine_width [expr {max(($needed + $blocked) / $core_height - 2 * $lane_width, $spine_least)}]
  set spine_sites [expr {int(ceil($spine_width / $site_width - 1e-9))}]
  set lane_sites [expr {int(round($lane_width / $site_width))}]
  if {abs($lane_sites * $site_width - $lane_width) > 0.0005} {
    error "lane SRAM width $lane_width um is not a whole number of sites"
  }
  set core_sites [expr {2 * $lane_sites + $spine_sites}]
  set die_width_dbu [expr {($core_sites + 2 * $margin_sites) * $site_dbu}]
  set die_height_dbu [expr {($top_rows + $margin_rows) * $row_dbu}]
  set aspect [expr {max($die_width_dbu, $die_height_dbu) / double(min($die_width_dbu, $die_height_dbu))}]
  if {$aspect <= $aspect_max} {
    break
  }
  set extra [expr {$extra + $track_period}]
  if {$extra > 40 * $track_period} {
    error "no outline within aspect $aspect_max"
  }
}
set spine_width [expr {$spine_sites * $site_width}]
set core_right [expr {($margin_sites + $core_sites) * $site_width}]
set core_width [expr {$core_right - $core_left}]
set die_width [expr {$die_width_dbu / double($dbu)}]
set die_height [expr {$die_height_dbu / double($dbu)}]
set die_area [list 0 0 [format %.3f $die_width] [format %.3f $die_height]]
set core_area [list [format %.3f $core_left] [format %.3f $core_bottom] [format %.3f $core_right] [format %.3f $core_top]]
set available [expr {$core_width * $core_height - $blocked}]
set utilization [expr {100 * ($cell_area / $available + $tap_share)}]

puts [format "floorplan: cells %.0f um2 with repair growth, blocked %.0f um2, available %.0f um2" \
  $cell_area $blocked $available]
puts [format "floorplan: spine %.2f um, channels %.2f um over the base's (60 and 100 um)" $spine_width $extra]
puts [format "floorplan: die (0.00 0.00) (%.2f %.2f), %.0f um2, aspect %.3f (limit %s)" \
  $die_width $die_height [expr {$die_width * $die_height}] $aspect $aspect_max]
puts [format "floorplan: core (%.2f %.2f) (%.2f %.2f), %.2f x %.2f um" \
  $core_left $core_bottom $core_right $core_top $core_width $core_height]
puts [format "floorplan: utilization %.1f%% estimated in the derived outline, target %.0f%%" \
  $utilization [expr {100 * $target_utilization}]]

# Derived outline, for the floorplan check
set file [open $::env(OUTLINE_FILE) w]
puts $file "# Outline that the floorplan derived from [file tail $design_input]"
puts $file [format "set outline_die {0 0 %.2f %.2f}" $die_width $die_height]
puts $file [format "set outline_core {%.2f %.2f %.2f %.2f}" $core_left $core_bottom $core_right $core_top]
close $file

# Pins
# The base's pin order file gives edges, order, layers and spacing. Each west
# and east group moves with the channel that it sits in, and the north group
# keeps clk_core on the first met2 track at or east of the spine centre line,
# as in the base. Whole track pitches keep every pin on its track.
array set track_pitch {met2 0.46 met3 0.68}
array set track_offset {met2 0.23 met3 0.34}
set entries {}
set file [open $::env(PIN_ORDER_SOURCE)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge order layer position name
  lappend entries [list $edge $order $layer $position $name]
  lappend positions($edge) $position
  if {$name eq "clk_core"} {
    set clock_entry [list $edge $layer $position]
  }
}
close $file
if {![info exists clock_entry] || [lindex $clock_entry 0] ne "north"} {
  error "pin order: clk_core is not on the north edge of $::env(PIN_ORDER_SOURCE)"
}
foreach side {west east} {
  set middle [expr {([tcl::mathfunc::min {*}$positions($side)] + [tcl::mathfunc::max {*}$positions($side)]) / 2}]
  set found ""
  for {set row 0} {$row < 4} {incr row} {
    lassign $base_span($side,$row) floor ceiling
    if {$middle > $floor && $middle < $ceiling} {
      set found $row
    }
  }
  if {$found eq ""} {
    error "pin order: the $side pins lie in no channel of the base plan"
  }
  lassign $base_span($side,$found) base_floor base_ceiling
  lassign [channel_span $side $found] floor ceiling
  set moved [expr {($floor + $ceiling - $base_floor - $base_ceiling) / 2}]
  set pitch $track_pitch(met3)
  set shift($side) [expr {round($moved / $pitch) * $pitch}]
  puts [format "floorplan: %s pins in channel %d, moved %.2f um" $side $found $shift($side)]
}
lassign $clock_entry edge layer clock_position
set pitch $track_pitch($layer)
set center [expr {$core_left + $lane_width + $spine_width / 2}]
set clock_track [expr {$track_offset($layer) + ceil(($center - $track_offset($layer)) / $pitch - 1e-6) * $pitch}]
set shift(north) [expr {round(($clock_track - $clock_position) / $pitch) * $pitch}]
puts [format "floorplan: north pins moved %.2f um, clk_core at %.2f um" $shift(north) [expr {$clock_position + $shift(north)}]]

set file [open $::env(PIN_ORDER) w]
puts $file "# Robinia-XIP 2 pin order, written by the floorplan from $::env(PIN_ORDER_SOURCE) with the same"
puts $file "# edges, order and layers, each group moved with its channel or the spine centre"
puts $file ""
foreach entry $entries {
  lassign $entry edge order layer position name
  puts $file [format "  %-5s %6d  %-4s %10.2f  %s" $edge $order $layer [expr {$position + $shift($edge)}] $name]
}
close $file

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
for {set row 0} {$row < 4} {incr row} {
  place_sram [lane_macro u_band $row] $core_left $sram_y(west,$row) R180
  place_sram [lane_macro u_label $row] \
    [expr {$core_right - $lane_width}] $sram_y(east,$row) MX
}
set binning_x [expr {$core_left + $lane_width + round(($spine_width - $binning_width) / 2 / $site_width) * $site_width}]
place_sram [find_macro $binning_pattern] $binning_x $core_bottom MX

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
