# SRAM input buffers
# Every SRAM input that a cell drives gets a buffer of its own, placed just
# beyond the halo at the pin, so that the pin sees a few microns of wire and
# not the net from the spine. The routed nets gave these pins up to 0.59 ns
# of slew at the slow corner, where the macros' tables end at 0.04 ns. The
# buffer and its net are kept from repair, which would otherwise size the
# buffer away or put a repeater of its own between buffer and pin. Clock pins
# belong to the tree, and pins on a tie cell carry a constant.
set sram_buffer_master [$db findMaster $::env(SRAM_BUFFER_MASTER)]
set buffer_width [expr {[$sram_buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$sram_buffer_master getHeight] / double($dbu)}]
set buffer_gap [expr {$macro_halo + 0.5}]

set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [macro_box $inst] x1 y1 x2 y2
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $pin_name in {clk0 clk1} || $net eq "NULL"} {
      continue
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq $tie_master} {
      continue
    }

    # Nearest macro edge, and the spot beyond the halo facing the pin
    lassign [$iterm getAvgXY] - pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    set pin_y [expr {$pin_y / double($dbu)}]
    set edges [list \
      [list [expr {$y2 - $pin_y}] $pin_x [expr {$y2 + $buffer_gap}]] \
      [list [expr {$pin_y - $y1}] $pin_x [expr {$y1 - $buffer_gap - $buffer_height}]] \
      [list [expr {$x2 - $pin_x}] [expr {$x2 + $buffer_gap}] $pin_y] \
      [list [expr {$pin_x - $x1}] [expr {$x1 - $buffer_gap - $buffer_width}] $pin_y]]
    lassign [lindex [lsort -real -index 0 $edges] 0] - buffer_x buffer_y

    set name [string map {. _ [ _ ] {}} [$inst getName]_$pin_name]
    insert_buffer -load_pins [get_pins [$inst getName]/$pin_name] \
      -buffer_cell $::env(SRAM_BUFFER_MASTER) -location [list $buffer_x $buffer_y] \
      -buffer_name ${name}_buffer -net_name ${name}_pin
    set pin_net [$iterm getNet]
    foreach candidate [$pin_net getITerms] {
      if {[$candidate isOutputSignal]} {
        [$candidate getInst] setDoNotTouch 1
      }
    }
    $pin_net setDoNotTouch 1
    incr sram_buffers
  }
}
puts "place: $sram_buffers SRAM input buffers"
connect_supplies
detailed_placement
