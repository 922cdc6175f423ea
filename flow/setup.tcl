# Libraries, design and shared settings for every stage

set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]

set results_dir $::env(PNR_DIR)
set design_top robinia_xip
if {[info exists ::env(DESIGN_TOP)]} {
  set design_top $::env(DESIGN_TOP)
}

# Design input: a netlist for the first stage, the previous database later
set design_input $::env(DESIGN_INPUT)
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
if {[file extension $design_input] eq ".v"} {
  read_verilog $design_input
  link_design $design_top
} elseif {[file extension $design_input] eq ".def"} {
  read_def $design_input
}

# A constraint that matches nothing stops the flow
sta::redirect_string_begin
read_sdc $::env(DESIGN_SDC)
set sdc_report [sta::redirect_string_end]
puts -nonewline $sdc_report
if {[regexp -line {^.*not found.*$} $sdc_report miss]} {
  error "constraint matches nothing: $miss"
}
source $::env(SET_RC_TCL)

# Site, tracks and layers
set site_name unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1

# The tie cell and the smallest AND gate break the npc.2 spacing rule beside
# some cells (o21ai_0 and o21ai_1 among them; the first routed GDS had four
# such markers at and2_0 cells), so both keep a site free on each side.
set padded_masters [list $tie_master sky130_fd_sc_hd__and2_0]
set track_table {
  li1  0.23 0.46 0.17 0.34
  met1 0.17 0.34 0.17 0.34
  met2 0.23 0.46 0.23 0.46
  met3 0.34 0.68 0.34 0.68
  met4 0.46 0.92 0.46 0.92
  met5 1.70 3.40 1.70 3.40
}
set min_routing_layer $::env(MIN_ROUTING_LAYER)
set max_routing_layer $::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
if {[llength [$block getTrackGrids]] > 0} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
}

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Scan twin of a flop master, or the empty string for any other master
proc scan_twin {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?)(df[a-z]+)_(\d+)$} $master_name -> prefix enable kind drive]} {
    return ""
  }
  set twin "${prefix}s${enable}${kind}_$drive"
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    set twin "${prefix}s${enable}${kind}_1"
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    error "no scan twin for $master_name"
  }
  return $twin
}

# Macro by instance-name pattern, whatever the hierarchy separator
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${pattern}$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_box {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set sep {[./]}
set binning_pattern "u_binning${sep}u_sram${sep}u_macro"
set merge_pattern "u_lane(\\d)${sep}u_merge_table${sep}"

# Lane SRAM of one lane: band (west column) or label (east column)
proc lane_macro {kind lane} {
  set sep $::sep
  return [find_macro "u_lane${lane}${sep}${kind}_sram${sep}u_macro"]
}
set sync_first_pattern "first_stage"
set macro_halo 5.0

# Pins at their frozen places from the pin order file. It runs at the
# floorplan and again after the first global placement, where it puts every
# pin back where it was. A port missing from the file, a name that is no port
# and a position off the layer's track grid all stop the flow.
proc constrain_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]

  # Pin shapes, width and height in um
  array set pin_size {met2 {0.14 0.49} met3 {0.8 0.3}}

  set listed {}
  set file [open $::env(PIN_ORDER)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 5} {
      error "pin order: cannot read line '$line'"
    }
    lassign $line edge order layer position name
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin order: $name is not a port of the block"
    }
    if {[dict exists $listed $name]} {
      error "pin order: $name is listed twice"
    }
    if {![info exists pin_size($layer)]} {
      error "pin order: $name is on $layer, which takes no pins"
    }
    lassign $pin_size($layer) width height
    switch $edge {
      west {
        set location [list [expr {$width / 2}] $position]
      }
      east {
        set location [list [expr {$die_width - $width / 2}] $position]
      }
      north {
        set location [list $position [expr {$die_height - $height / 2}]]
      }
      default {
        error "pin order: $name is on edge $edge"
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size($layer) -force_to_die_boundary

    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    if {$edge eq "north"} {
      set placed [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    } else {
      set placed [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    if {abs($placed - $position) > 0.0005} {
      error "pin order: $name went to $placed um, not $position um, which is off the $layer tracks or taken"
    }
    dict set listed $name $order
  }
  close $file

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
      error "pin order: port [$bterm getName] is missing from $::env(PIN_ORDER)"
    }
  }
  puts "pins: [dict size $listed] placed from $::env(PIN_ORDER)"
}

# Supply connections, again after any cell is added
proc connect_supplies {} {
  set block [ord::get_db_block]
  foreach {name type} {vccd1 POWER vssd1 GROUND} {
    if {[$block findNet $name] eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSpecial
      $net setSigType $type
    }
  }
  add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
  add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
  global_connect
}

# Spare gates beside each lane merge table
set spare_kinds {
  sky130_fd_sc_hd__nand2_2 6
  sky130_fd_sc_hd__nor2_2 6
  sky130_fd_sc_hd__inv_2 6
  sky130_fd_sc_hd__buf_2 4
  sky130_fd_sc_hd__a21oi_2 4
  sky130_fd_sc_hd__o21ai_2 4
  sky130_fd_sc_hd__mux2_2 4
  sky130_fd_sc_hd__xor2_2 2
  sky130_fd_sc_hd__and2_2 2
  sky130_fd_sc_hd__or2_2 2
}
