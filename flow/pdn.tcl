source [file join [file dirname [info script]] setup.tcl]

connect_supplies
set_voltage_domain -power vccd1 -ground vssd1

# Core grid
# met1 rails and met4 straps over the spine and the channels; met5 is left
# to the chip grid.
define_pdn_grid -name core -starts_with POWER -pins met4
add_pdn_stripe -grid core -layer met1 -followpins -width 0.48
add_pdn_stripe -grid core -layer met4 -width 1.6 -spacing 3.4 -pitch 54.28 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}

pdngen

# SRAM joins
# Each SRAM ring is fenced on met3 and met4 in the abstract and meant to be
# reached from met5, which belongs to the chip. The run-time LEF opens the
# ring's two met3 sides along the data edge to the outline, and a met3 strap
# of the same width carries each of them into the spine across two core
# straps of its net. The other net's rail vias under a crossed strap would
# touch the new strap, so they are removed there.
set join_straps 2
set join_overlap [expr {round(10.0 * $dbu)}]
set join_clearance [expr {round(0.5 * $dbu)}]
set met3 [[$db getTech] findLayer met3]
set met4 [[$db getTech] findLayer met4]
set strap_via ""
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] eq "met3" && [[$via getTopLayer] getName] eq "met4"} {
    set via_box [$via getBBox]
    if {$strap_via eq "" || [$via_box dx] * [$via_box dy] > $strap_area} {
      set strap_via $via
      set strap_area [expr {[$via_box dx] * [$via_box dy]}]
    }
  }
}
if {$strap_via eq ""} {
  error "no met3 to met4 via in the core grid"
}
set via_height [[$strap_via getBBox] dy]

proc core_straps {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met4" && [$box dy] > [$box dx]} {
        lappend straps $box
      }
    }
  }
  return $straps
}

proc remove_stack {net x1 x2 y1 y2} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {met1 met4}} {
        continue
      }
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

set core [$block getCoreArea]
set joins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set transform [$inst getTransform]
  foreach net_name {vccd1 vssd1} {
    set net [$block findNet $net_name]
    set other [$block findNet [expr {$net_name eq "vccd1" ? "vssd1" : "vccd1"}]]

    # Ring side along the data edge, the met3 pin shape lowest in the master
    set side ""
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "met3" && ($side eq "" || [$shape yMin] < $side_y)} {
          set side [$shape getBox]
          set side_y [$shape yMin]
        }
      }
    }
    $transform apply $side
    set y1 [$side yMin]
    set y2 [$side yMax]

    foreach direction {west east} {
      if {$direction eq "west" && [$box xMin] <= [$core xMin]} {
        continue
      }
      if {$direction eq "east" && [$box xMax] >= [$core xMax]} {
        continue
      }
      set straps {}
      foreach strap [core_straps $net] {
        if {[$strap yMin] <= $y1 && [$strap yMax] >= $y2
            && (($direction eq "west" && [$strap xMax] <= [$box xMin])
             || ($direction eq "east" && [$strap xMin] >= [$box xMax]))} {
          lappend straps [list [expr {$direction eq "west" ? -[$strap xMin] : [$strap xMin]}] $strap]
        }
      }
      set straps [lrange [lsort -integer -index 0 $straps] 0 [expr {$join_straps - 1}]]
      if {[llength $straps] < $join_straps} {
        error "[$inst getName] $net_name: fewer than $join_straps core straps to the $direction"
      }
      set far [lindex $straps end 1]
      if {$direction eq "west"} {
        set x1 [$far xMin]
        set x2 [expr {[$box xMin] + $join_overlap}]
      } else {
        set x1 [expr {[$box xMax] - $join_overlap}]
        set x2 [$far xMax]
      }

      # Other net's straps crossed on the way
      foreach strap [core_straps $other] {
        if {[$strap xMin] < $x2 && [$strap xMax] > $x1 && [$strap yMin] <= $y1 && [$strap yMax] >= $y2} {
          remove_stack $other [$strap xMin] [$strap xMax] [expr {$y1 - $join_clearance}] [expr {$y2 + $join_clearance}]
        }
      }

      # Own straps, where the rail vias make way for the join's own
      set crossed {}
      foreach strap [core_straps $net] {
        if {[$strap xMin] >= $x1 && [$strap xMax] <= $x2 && [$strap yMin] <= $y1 && [$strap yMax] >= $y2} {
          remove_stack $net [$strap xMin] [$strap xMax] [expr {$y1 - $join_clearance}] [expr {$y2 + $join_clearance}]
          lappend crossed $strap
        }
      }

      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $met3 $x1 $y1 $x2 $y2 STRIPE
      foreach strap $crossed {
        set center_x [expr {([$strap xMin] + [$strap xMax]) / 2}]
        set pitch [expr {$via_height + round(0.2 * $dbu)}]
        set rows [expr {($y2 - $y1 - $via_height) / $pitch + 1}]
        set first_y [expr {($y1 + $y2) / 2 - ($rows - 1) * $pitch / 2}]
        for {set row 0} {$row < $rows} {incr row} {
          odb::dbSBox_create $swire $strap_via $center_x [expr {$first_y + $row * $pitch}] STRIPE
        }
      }
      incr joins
    }
  }
}
puts "pdn: $joins SRAM ring joins on met3"

# Both supplies in one piece
check_power_grid -net vccd1
check_power_grid -net vssd1

write_db $results_dir/2_pdn.odb
write_def $results_dir/2_pdn.def
