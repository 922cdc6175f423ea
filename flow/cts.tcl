source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set_placement_padding -masters $padded_masters -left 1 -right 1

# A repeater is any cell with one input A and one output, so the inverter
# pairs that repair uses are followed too.
proc repeater_output {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } else {
      lappend inputs [[$iterm getMTerm] getName]
    }
  }
  if {$inputs eq "A" && [llength $outputs] == 1} {
    return [[lindex $outputs 0] getNet]
  }
  return ""
}

# Register leaves of a clock, found by walking its tree through buffers,
# inverters and delay cells only, so that no SRAM lands behind a clock gate
proc register_leaves {port} {
  set leaves {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set driver ""
      set flops 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          continue
        }
        set inst [$iterm getInst]
        set output [repeater_output $inst]
        if {$output ne ""} {
          lappend next $output
        } elseif {[$inst findITerm SCE] ne "NULL" && ![string match *sdlclkp* [[$inst getMaster] getName]]} {
          incr flops
        }
      }
      if {$driver ne "" && $flops > 0} {
        lappend leaves [list $net [$driver getInst]]
      }
    }
    set nets [lsearch -all -inline -not $next NULL]
  }
  return $leaves
}

# SRAM clock pins off the tree
# The tree builder would put the nine SRAMs on a macro tree of their own,
# clocked well ahead of the registers. They are taken off clk_core here and
# hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk0]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# Port buffers
# Some inputs reach logic straight from the pin (pix_tdata into the intake
# mux, rst_core_n into its gates), and some outputs leave from a net that
# also feeds logic (a chain that ends on the ring node's reset synchronizer
# drives scan_out[8] and the ring node's resets), and sign-off wants a
# buffer at every port.
buffer_ports -inputs
buffer_ports -outputs
detailed_placement

# Clock trees
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr root_only

# SRAM clock pins onto the register tree
# Each SRAM takes the nearest register leaf. Where that leaf's driver stands
# farther off than SRAM_CLOCK_REACH, the SRAM gets a copy of the driver at
# its pin, fed from the same parent net, so that it sees the leaves' arrival
# without their long wire. Direct wires of 45 to 55 um gave these pins 0.30 ns
# of slew at the slow corner, against 0.20 ns at the registers.
set leaves [register_leaves clk_core]
puts "cts: [llength $leaves] register leaf nets on clk_core"
foreach entry $srams {
  lassign $entry inst root_net
  set pin [$inst findITerm clk0]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best net driver
  set distance_um [expr {$best_distance / double($dbu)}]
  if {$distance_um <= $::env(SRAM_CLOCK_REACH)} {
    $pin connect $net
    puts [format "cts: %s/clk0 on %s, driver %.1f um away" [$inst getName] [$net getName] $distance_um]
    continue
  }
  set name "[string map {. _} [$inst getName]]_clock"
  set copy [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
    }
  }
  $pin connect $copy_net
  lassign [$driver getLocation] driver_x driver_y
  set step [expr {20.0 * $dbu / $best_distance}]
  $copy setLocation [expr {round($pin_x + ($driver_x - $pin_x) * $step)}] [expr {round($pin_y + ($driver_y - $pin_y) * $step)}]
  $copy setPlacementStatus PLACED
  puts [format "cts: %s/clk0 on its own copy of %s, %.1f um from the leaf driver" [$inst getName] [$driver getName] $distance_um]
}
connect_supplies
detailed_placement

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clk_ring as late as clk_core
# In scan shift both clocks come from the tester and the crossings are timed
# as synchronous paths. The ring tree is about a fifth as deep as the core
# tree, so its root gets a chain of delay buffers up to the core's mean
# arrival, or the ring-to-core crossings miss hold in shift by up to 1.6 ns.
# Delay cells go in while the shortfall exceeds each one's threshold, so the
# coarse cells come first and the small buffers trim the rest.
# Each delay cell moves beside the tree's root buffer as it goes in, so that
# the long wire from the pin stays driven by the port's own driver. Left
# where insert_buffer puts it, the last delay cell drove that wire at a
# 1.07 ns slew.
set ring_port [[$block findBTerm clk_ring] getNet]
set ring_root ""
foreach iterm [$ring_port getITerms] {
  if {[$iterm isInputSignal]} {
    set ring_root [$iterm getInst]
  }
}
lassign [$ring_root getLocation] root_x root_y
set ring_delays 0
set target [mean_clock_arrival clk_core slow]
foreach {master threshold} $::env(RING_DELAY_CELLS) {
  while {$target - [mean_clock_arrival clk_ring slow] > $threshold && $ring_delays < 40} {
    set_dont_touch [insert_buffer -net [$ring_port getName] -buffer_cell $master \
      -buffer_name clk_ring_delay -net_name clk_ring_delayed]
    incr ring_delays
    foreach inst [$block getInsts] {
      if {[string match clk_ring_delay* [$inst getName]]} {
        $inst setLocation $root_x $root_y
      }
    }
    estimate_parasitics -placement
  }
}
puts [format "cts: %d delay cells on clk_ring, mean arrival %.3f ns against clk_core %.3f ns" \
  $ring_delays [mean_clock_arrival clk_ring slow] $target]
puts [format "cts: at the fast corner clk_ring %.3f ns, clk_core %.3f ns" \
  [mean_clock_arrival clk_ring fast] [mean_clock_arrival clk_core fast]]

# Ring node's core-reset synchronizer ahead of the ring tree
# A level may clock the synchronizer's two flops from the ring root's delay
# chain, RING_RESET_CLOCK_LEAD ns ahead of the ring mean at the slow corner,
# in place of a delay cell on their reset. The removal check in shift then
# has that lead, and the functional recovery check, which ignores clock
# latency, keeps the whole core period for the wire from the pin.
proc ring_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 4 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(clk_ring \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no clk_ring arrival at [get_full_name $pin]"
}

if {$::env(RING_RESET_CLOCK_LEAD) ne ""} {
  # The two flops hang off two clock buffers of their own, one by the chain
  # that drives the wire to them and one beside them, so that a tap of the
  # chain carries one more input pin and not that wire, and the second
  # buffer's delay trims the chain's coarse step. Tied to a tap directly, flops 540 um from
  # the chain slowed every later tap and the ring mean by 0.9 ns, took a
  # 0.80 ns slew, and stood 2.17 ns ahead of the ring mean in shift (run
  # xip2b90-route-3). The buffer's input goes to the latest tap at which the
  # flops' own arrival is the lead ahead of the ring mean or more.
  set moved {}
  set clock_pins {}
  foreach inst [$block getInsts] {
    if {[string match u_ring_node?u_core_reset_sync?* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend moved [$inst getName]
      lappend clock_pins [get_pins [$inst getName]/CLK]
    }
  }
  if {[llength $moved] != 2} {
    error "expected the two flops of u_ring_node.u_core_reset_sync, found: $moved"
  }
  estimate_parasitics -placement
  set goal [expr {[mean_clock_arrival clk_ring slow] - $::env(RING_RESET_CLOCK_LEAD)}]
  set taps {}
  set net $ring_port
  while {1} {
    set cell ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clk_ring_delay* [[$iterm getInst] getName]]} {
        set cell [$iterm getInst]
      }
    }
    if {$cell eq ""} {
      break
    }
    set net [[$cell findITerm X] getNet]
    lappend taps $net
  }
  if {![llength $taps]} {
    error "no delay cell on clk_ring to take the synchronizer's clock from"
  }
  # The two flops sit on different leaves; the buffer goes in on one net.
  foreach name $moved {
    set clock_pin [[$block findInst $name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [lindex $taps end]
  }
  lassign $::env(RING_RESET_CLOCK_BUFFERS) chain_master local_master
  set local_inserted [insert_buffer -load_pins $clock_pins -buffer_cell $local_master \
    -buffer_name ring_reset_local_clock -net_name ring_reset_local_clocked]
  set local_input ""
  foreach inst [$block getInsts] {
    if {[string match ring_reset_local_clock* [$inst getName]]} {
      set local_input [$inst findITerm A]
      lassign [[$block findInst [lindex $moved 0]] getLocation] flop_x flop_y
      $inst setLocation $flop_x $flop_y
    }
  }
  set inserted [insert_buffer -load_pins [get_pins [[$local_input getInst] getName]/A] -buffer_cell $chain_master \
    -buffer_name ring_reset_clock -net_name ring_reset_clocked]
  set clock_buffer ""
  foreach inst [$block getInsts] {
    if {[string match ring_reset_clock* [$inst getName]]} {
      set clock_buffer $inst
    }
  }
  $clock_buffer setLocation $root_x $root_y
  set buffer_input [$clock_buffer findITerm A]
  set tap ""
  set tap_arrival ""
  foreach net $taps {
    $buffer_input disconnect
    $buffer_input connect $net
    estimate_parasitics -placement
    set arrival [ring_arrival [lindex $clock_pins 0]]
    if {$arrival <= $goal} {
      set tap $net
      set tap_arrival $arrival
    }
  }
  if {$tap eq ""} {
    error [format "no point of the clk_ring delay chain lies %.3f ns ahead of the ring mean" $::env(RING_RESET_CLOCK_LEAD)]
  }
  $buffer_input disconnect
  $buffer_input connect $tap
  set_dont_touch $inserted
  set_dont_touch $local_inserted
  # Their reset comes straight from the port buffer. Placement's hold
  # repair, which sees these flops on the ideal ring clock, can have put a
  # delay cell on the net that they share with the core's synchronizer, and
  # that cell would spend the functional recovery bound (run xip2b90-route-3).
  set port_buffers {}
  foreach iterm [[[$block findBTerm rst_core_n] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_buffers [$iterm getInst]
    }
  }
  if {[llength $port_buffers] != 1 || [repeater_output [lindex $port_buffers 0]] eq ""} {
    error "expected one buffer on rst_core_n, found: [lmap inst $port_buffers {$inst getName}]"
  }
  set port_buffer_net [repeater_output [lindex $port_buffers 0]]
  foreach name $moved {
    set reset_pin [[$block findInst $name] findITerm RESET_B]
    set old_net [[$reset_pin getNet] getName]
    if {$old_net ne [$port_buffer_net getName]} {
      $reset_pin disconnect
      $reset_pin connect $port_buffer_net
      puts "cts: $name/RESET_B from [$port_buffer_net getName], was on $old_net"
    }
  }
  estimate_parasitics -placement
  puts [format "cts: %s clocked through %s and %s from %s at %.3f ns, ring mean %.3f ns" $moved \
    [$clock_buffer getName] [[$local_input getInst] getName] [$tap getName] [ring_arrival [lindex $clock_pins 0]] [mean_clock_arrival clk_ring slow]]
}

# Core reset into the ring node
# The ring node's copy of rst_core_n feeds clk_ring flops straight from the
# port buffer. With the ring tree as late as the core tree, the removal check
# in shift, which counts from the core's mean arrival, misses by about 0.4 ns
# at the slow corner, so that branch gets a delay cell of its own, unless the
# level clocks those flops ahead of the tree (above) and names no cell.
set ring_leaves [lmap leaf [register_leaves clk_ring] {lindex $leaf 0}]
set reset_pins {}
set reset_groups [dict create]
set nets [list [[$block findBTerm rst_core_n] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [repeater_output $inst]
      if {$output ne ""} {
        lappend next $output
      } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B}
                && [[$inst findITerm CLK] getNet] in $ring_leaves} {
        lappend reset_pins [$inst getName]/[[$iterm getMTerm] getName]
        dict lappend reset_groups [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set nets [lsearch -all -inline -not $next NULL]
}
# Repair would size the delay cell back into a buffer, since in the
# functional mode this path has no hold check, so it is kept from repair.
# Placement repair can split the branch over several nets, and each net
# gets its own delay cell.
set group_index 0
if {$::env(RESET_DELAY_MASTER) eq ""} {
  set reset_groups [dict create]
}
dict for {net_name pins} $reset_groups {
  set reset_delay [insert_buffer -load_pins [get_pins $pins] -buffer_cell $::env(RESET_DELAY_MASTER) \
    -buffer_name ring_core_reset_delay_$group_index -net_name ring_core_reset_delayed_$group_index]
  set_dont_touch $reset_delay
  incr group_index
}
if {$::env(RESET_DELAY_MASTER) eq ""} {
  puts "cts: no delay cell ahead of [llength $reset_pins] ring reset pins: $reset_pins"
} else {
  puts "cts: delay cell ahead of [llength $reset_pins] ring reset pins: $reset_pins"
}

# Reset bypass into core_in_reset
# The ring node's core_in_reset samples the synchronizer's output, which the
# reset bypass replaces with rst_core_n itself in shift. Only the sign-off's
# shift mode times that branch for hold; the layout's functional constraints
# drop hold from rst_core_n into clk_ring. With the synchronizer clocked
# ahead of the tree and its reset straight from the port buffer, nothing
# else delays that branch, and hold in shift at ff missed by 0.009 ns (run
# xip2b90-route-3). A level that sets RING_RESET_CLOCK_LEAD gives the
# branch a delay cell, which in func the bypass leaves out of every path.
if {$::env(RING_RESET_CLOCK_LEAD) ne ""} {
  set tree_nets {}
  set nets [list [[$block findBTerm rst_core_n] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      lappend tree_nets [$net getName]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set output [repeater_output [$iterm getInst]]
        if {$output ne ""} {
          lappend next $output
        }
      }
    }
    set nets [lsearch -all -inline -not $next NULL]
  }
  set bypass_pins {}
  foreach inst [$block getInsts] {
    if {![string match u_ring_node?core_in_reset* [$inst getName]] || [$inst findITerm D] eq "NULL"} {
      continue
    }
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getName] in $tree_nets} {
          lappend bypass_pins [[$input getInst] getName]/[[$input getMTerm] getName]
        }
      }
    }
  }
  if {[llength $bypass_pins] != 1} {
    error "expected one rst_core_n pin in the gate ahead of u_ring_node.core_in_reset, found: $bypass_pins"
  }
  set_dont_touch [insert_buffer -load_pins [get_pins $bypass_pins] -buffer_cell $::env(RING_BYPASS_DELAY_MASTER) \
    -buffer_name ring_bypass_delay -net_name ring_bypass_delayed]
  puts "cts: delay cell ahead of the reset bypass into core_in_reset at $bypass_pins"
}
detailed_placement
estimate_parasitics -placement

# Design rules behind the tree
repair_design
estimate_parasitics -placement

# Timing repair
# Setup at the slow corner, hold at both with a margin. Registers stay
# uncopied so that every flop keeps its place on its chain.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -copy_registers off
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -copy_registers off
detailed_placement
connect_supplies
check_placement -verbose

write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
write_verilog $results_dir/4_cts.v

# Reports
estimate_parasitics -placement
clock_report $results_dir/4_cts_clock.rpt
set report [open $results_dir/4_cts_clock.rpt a]

# Buffer trees on the test pins
foreach port {scan_en test_mode} {
  set repeaters 0
  set widest 0
  set loads 0
  set depth 0
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr fanout
        set output [repeater_output [$iterm getInst]]
        if {$output ne ""} {
          incr repeaters
          lappend next $output
        } else {
          incr loads
        }
      }
      set widest [expr {max($widest, $fanout)}]
    }
    set nets [lsearch -all -inline -not $next NULL]
    incr depth
  }
  puts $report "== $port: $repeaters repeaters in $depth levels, $loads loads, widest fanout $widest"
}
close $report

timing_report $results_dir/4_cts_timing.rpt
report_design_area
