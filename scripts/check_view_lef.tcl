# Read-back of the block's abstract

source [file join [file dirname [info script]] view_ports.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)

set failures 0
proc verdict {ok what} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $what"
  if {!$ok} {
    incr ::failures
  }
}

set cell $::env(VIEWS_CELL)
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  puts "FAIL no macro $cell in $::env(VIEWS_LEF)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
verdict [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"

# Outline against the routed DEF
set def [open $::env(VIEWS_DEF)]
set def_dbu 0
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
    break
  }
}
close $def
set size [format "%.3f x %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
set die [format "%.3f x %.3f" [expr {($x2 - $x1) / double($def_dbu)}] [expr {($y2 - $y1) / double($def_dbu)}]]
verdict [expr {$size eq $die}] "size $size um, die $die um"

# Pins against the netlist's ports and the two supplies
set expected [lsort [concat [port_bits [netlist_ports $::env(VIEWS_NETLIST) $cell]] vccd1 vssd1]]
set found [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
verdict [expr {$found eq $expected}] "[llength $found] pins, [llength $expected] expected"

# Layers of the pin shapes
set signal_layers {met1 met2 met3 met4}
set supply_layers {}
set stray {}
set signal_used {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      incr shapes
      if {$name in {vccd1 vssd1}} {
        lappend supply_layers $layer
      } elseif {$layer in $signal_layers} {
        lappend signal_used $layer
      } else {
        lappend stray "$name on $layer"
      }
    }
  }
  if {!$shapes} {
    lappend stray "$name without a shape"
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq {met4}}] "supply pins on [join $supply_layers {, }]"
verdict [expr {![llength $stray]}] "signal pins on [join [lsort -unique $signal_used] {, }] [join [lrange $stray 0 4] {, }]"
foreach {name type} {vccd1 POWER vssd1 GROUND} {
  set mterm [$master findMTerm $name]
  verdict [expr {$mterm ne "NULL" && [$mterm getSigType] eq $type}] "$name is $type"
}

# Obstructions over the whole outline on met1 to met4, none on met5
set covered {}
set met5 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq "met5"} {
    incr met5
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered $layer
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "met5"} {
        incr met5
      }
    }
  }
}
foreach layer $signal_layers {
  verdict [expr {$layer in $covered}] "$layer blocked over the outline"
}
verdict [expr {$met5 == 0}] "$met5 shapes on met5"

if {$failures} {
  puts "check_view_lef: $failures failures"
  exit 1
}
