source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set_placement_padding -masters $padded_masters -left 1 -right 1

# Merge-table figures at the slow corner on global-route estimates: the
# one-cycle update, into the region and contact tables of each lane, and
# the resolve step's merge decision, which the ECO changes
set table_registers {region_valid region_open region_peak region_compartment region_root
  contact_valid contact_first contact_second contact_saddle}
proc merge_slack {channel stage} {
  estimate_parasitics -global_routing
  for {set lane 0} {$lane < 4} {incr lane} {
    set table u_lane${lane}.u_merge_table
    set ends {}
    foreach register $::table_registers {
      lappend ends {*}[get_pins $table.${register}*/D]
    }
    set update [lindex [find_timing_paths -path_delay max -corner slow -from [get_cells $table.*] -to $ends \
      -sort_by_slack] 0]
    set decision [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $table.item_merge*/D] \
      -sort_by_slack] 0]
    foreach {name path} [list update $update decision $decision] {
      if {$path eq ""} {
        error "no $name path in lane $lane"
      }
      puts $channel [format "%s lane %d %s %+.3f %s" $stage $lane $name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  flush $channel
}

set slack_report [open $results_dir/merge_slack.rpt w]
merge_slack $slack_report before

# Base placement, to count moved cells at the end
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Cone list
set leaves [dict create]
set gates {}
set registers {}
set channel [open $::env(ECO_CONES)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  switch [lindex $line 0] {
    leaf {
      dict set leaves [lindex $line 1] [lrange $line 2 end]
    }
    gate {
      lappend gates [lrange $line 1 end]
    }
    register {
      lappend registers [lrange $line 1 end]
    }
    default {
      error "cone list: cannot read '$line'"
    }
  }
}
close $channel
puts "eco: [llength $gates] gates, [dict size $leaves] leaves, [llength $registers] registers"

# Leaves
# Every leaf must be in the routed base, by a register pin or by name.
set nets [dict create]
dict for {alias leaf} $leaves {
  lassign $leaf kind name pin
  switch $kind {
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "leaf $alias: no net on $name/$pin"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "leaf $alias: no net $name"
      }
    }
    default {
      error "leaf $alias: a $kind leaf is not handled"
    }
  }
  dict set nets $alias $net
}

# Routing session
# The fill is taken out first. Its decap cells are core cells, which
# remove_fillers leaves in place, so they go by master.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_MASTERS)} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed fill cells removed"
global_route -start_incremental

# Position of an instance, um
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Median of points, coordinate by coordinate, so that one far connection
# (a recipe bit in the register bank) does not pull a gate off its cone
proc median_point {points} {
  set middle [expr {([llength $points] - 1) / 2.0}]
  set median {}
  foreach index {0 1} {
    set values [lsort -real [lmap point $points {lindex $point $index}]]
    lappend median [expr {([lindex $values [expr {int(floor($middle))}]] + [lindex $values [expr {int(ceil($middle))}]]) / 2.0}]
  }
  return $median
}

# Position of the driver of a leaf net
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
  }
  error "leaf [$net getName] has no driver"
}

# Gate positions
# Each gate goes to the median of what it connects to: the drivers of its
# leaves, the register that it feeds and the other gates of the cone, which
# start at the median of their leaves and settle over a few rounds.
set anchors [dict create]
set links [dict create]
set users [dict create]
foreach gate $gates {
  foreach {pin name} [lrange $gate 2 end] {
    dict lappend users $name [lindex $gate 0]
  }
}
foreach gate $gates {
  set name [lindex $gate 0]
  dict set anchors $name {}
  dict set links $name {}
  foreach {pin net_name} [lrange $gate 2 end] {
    if {[dict exists $nets $net_name]} {
      dict lappend anchors $name [driver_point [dict get $nets $net_name]]
    }
    foreach other [dict get $users $net_name] {
      if {$other ne $name} {
        dict lappend links $name $other
      }
    }
    foreach entry $registers {
      if {[lindex $entry 2] eq $net_name} {
        dict lappend anchors $name [center [$block findInst [lindex $entry 0]]]
      }
    }
  }
}
set places [dict create]
foreach gate $gates {
  set name [lindex $gate 0]
  set points [dict get $anchors $name]
  foreach other [dict get $links $name] {
    if {[dict exists $places $other]} {
      lappend points [dict get $places $other]
    }
  }
  dict set places $name [median_point $points]
}
for {set round 0} {$round < 4} {incr round} {
  foreach gate $gates {
    set name [lindex $gate 0]
    set points [dict get $anchors $name]
    foreach other [dict get $links $name] {
      lappend points [dict get $places $other]
    }
    dict set places $name [median_point $points]
  }
}

# Spares
# A gate takes a free spare of its lane with the same function, of any
# drive, within reach of its place; the rest become new cells there.
set spare_reach $::env(ECO_SPARE_REACH)
proc cell_kind {master_name} {
  regsub {_\d+$} $master_name {} kind
  return $kind
}
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_lane(\d)_\d+$} [$inst getName] -> lane]} {
    lappend spares [list $lane [cell_kind [[$inst getMaster] getName]] $inst]
  }
}

set new_cells {}
set used_spares {}
set touched_nets {}
foreach gate $gates {
  set pins [lassign $gate name master_name]
  lassign [dict get $places $name] x y
  set lane [expr {[regexp {^u_lane(\d)} $name -> lane] ? $lane : -1}]
  set best ""
  set best_distance $spare_reach
  foreach spare $spares {
    lassign $spare spare_lane kind inst
    if {$spare_lane != $lane || $kind ne [cell_kind $master_name] || $inst in $used_spares} {
      continue
    }
    lassign [center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    set inst $best
    lappend used_spares $inst
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
    puts [format "eco: %s on spare %s, %.1f um from its place" $name [$inst getName] $best_distance]
  } else {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "gate $name: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
  }
  foreach {pin net_name} $pins {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block $net_name]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "gate $name: $master_name has no pin $pin"
    }
    $iterm connect [dict get $nets $net_name]
    lappend touched_nets [[dict get $nets $net_name] getName]
  }
}
puts "eco: [llength $used_spares] spares used, [llength $new_cells] new cells"

# Register inputs
set old_nets {}
foreach entry $registers {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $nets $net_name]} {
    error "register $name: not in the database, or its net $net_name is not made"
  }
  set iterm [$inst findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
  lappend touched_nets [[dict get $nets $net_name] getName]
}

# Sweep
# A gate whose outputs drive nothing goes, and then its inputs are looked
# at in turn. Spares and other dont_touch cells stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set sequential_masters {__(s?e?d[fl]|sdlclkp|dlclkp|dlx|dlr)}
set removed {}
set queue $old_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[has_loads $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set swept 1
  foreach inst $drivers {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [regexp $sequential_masters [[$inst getMaster] getName]]} {
      set swept 0
      continue
    }
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal] && $other ne $net && [has_loads $other]} {
        set swept 0
      }
    }
  }
  if {!$swept} {
    continue
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && $other ne $net && [$other getSigType] ni {POWER GROUND}} {
        lappend queue $other
        lappend touched_nets [$other getName]
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] gates swept: [join $removed {, }]"
set touched_nets [lsort -unique $touched_nets]

# Placement and global route of the new cells
# Only the new cells are free to move. The others are locked around the
# legalization and then take back their own status. Every net whose pins
# changed loses its detailed wires, so that the router takes it up again.
proc lock_except {free} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $free && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::base_places [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc place_new_cells {} {
  set free [new_cells]
  set held [lock_except $free]
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  connect_supplies
  check_placement -verbose
  return $free
}

proc place_and_route {touched} {
  set free [place_new_cells]
  foreach inst $free {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
  foreach name [lsort -unique $touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

place_and_route $touched_nets
write_db $results_dir/1_place.odb

# Timing repair of the new cells
# Repair sizes and buffers the new cells and their own nets, with every
# base cell held. Design repair may also buffer a leaf net whose new load
# broke its slew or load limit (a recipe bit in the register bank drives a
# gate beside the merge table). The nets of the spares that were taken are
# free as well, because a held base cell may drive a spare from far away.
# The spares themselves keep their size, since they are placed and locked.
estimate_parasitics -global_routing
global_route -start_incremental
set free_cells [dict create]
set free_nets [dict create]
foreach inst [concat [new_cells] $used_spares] {
  if {$inst ni $used_spares} {
    dict set free_cells [$inst getName] 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set free_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set leaf_nets {}
dict for {alias net} $nets {
  if {[dict exists $leaves $alias] && ![$net isDoNotTouch]} {
    lappend leaf_nets [$net getName]
  }
}
proc hold_nets {names hold} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch $hold
    }
  }
}
set before_repair [llength [$block getInsts]]
repair_design
hold_nets $leaf_nets 1

# Timing repair aims at the merge table's own target. Held base paths below
# it would end the repair early, so their endpoints are set false for the
# repair alone, which leaves only the changed registers' inputs to repair.
# Buffering, cloning and rebuilt cones are left out of it, because each
# cell that they add counts against the ECO's gate limit and the decision
# path closes on sizes alone.
set focus {}
foreach entry $registers {
  lappend focus [lindex $entry 0]/[lindex $entry 1]
}
set margin $::env(ECO_SETUP_MARGIN)
set others {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_full_name $pin] ni $focus} {
    lappend others $pin
  }
}
puts "eco: [llength $others] base endpoints below $margin ns set aside for timing repair"
set_false_path -to $others
repair_timing -setup -setup_margin $margin -copy_registers off -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_last_gasp
unset_path_exceptions -to $others
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
hold_nets $leaf_nets 0
puts "eco: [expr {[llength [$block getInsts]] - $before_repair}] cells added by repair, [llength [new_cells]] new cells in all"
place_and_route {}
write_db $results_dir/2_groute.odb

# Detailed route and antennas
# Rerouted nets can break the antenna rule again, so repair and routing
# repeat up to three times.
proc route_pass {} {
  detailed_route -output_drc $::results_dir/3_route_drc.rpt \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
}
route_pass
set antennas [check_antennas -report_file $results_dir/3_route_antennas.rpt]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  puts "eco: $antennas antenna violations, repair round $round"
  repair_antennas $::env(DIODE_MASTER) -ratio_margin $::env(ANTENNA_MARGIN)
  place_new_cells
  route_pass
  set antennas [check_antennas -report_file $results_dir/3_route_antennas.rpt]
}
puts "eco: $antennas antenna violations after detailed route"
set channel [open $results_dir/3_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $violations routing violations after detailed route"

# Moved cells
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_places $name]} {
    continue
  }
  incr kept
  if {[dict get $base_places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    incr moved
    puts "eco: moved $name"
  }
}
puts "eco: $moved of $kept base cells moved"

write_db $results_dir/3_route.odb
write_def $results_dir/3_route.def

merge_slack $slack_report after
close $slack_report
timing_report $results_dir/3_route_timing.rpt
