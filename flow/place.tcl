source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# Scan flops
# The kit's scan twins have extra pins, so each flop is rebuilt on its twin
# with the same name, place and nets.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
puts "place: $swapped flops swapped for scan flops"
connect_supplies

# Partial placement blockages for global placement, one "x1 y1 x2 y2
# density" (um, percent) per entry of PLACE_PARTIAL_BLOCKAGES, where a
# level's routes crowd a corner. They go before detailed placement, whose
# check would take the fixed taps under them for overlaps, and so stay out
# of the DEF.
set partial_blockages {}
foreach area $::env(PLACE_PARTIAL_BLOCKAGES) {
  lassign $area x1 y1 x2 y2 density
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setMaxDensity $density
  lappend partial_blockages $blockage
  puts "place: at most $density% of ($x1 $y1) - ($x2 $y2) um taken by cells in global placement"
}

# First global placement
global_placement -density 0.6 -pad_left 1 -pad_right 1
constrain_pins

# Clock domain of a register, found by walking its clock net up to a port
# through buffers, inverters and clock gates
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

# Scan chains
# Eight chains in clk_core of equal length and one in clk_ring, each in a
# serpentine over 40 um bands of the die, so neighbours in a chain are
# neighbours on silicon.
set band_height [expr {40 * $dbu}]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [string match *sdlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  set root [clock_root $clock_pin]
  if {$root eq "clk_core"} {
    lappend core_flops [list $band $key $inst]
  } elseif {$root eq "clk_ring"} {
    lappend ring_flops [list $band $key $inst]
  } else {
    error "no clock port found for [$inst getName]"
  }
}
set core_order {}
foreach flop [lsort -command {apply {{a b} {
    set by_band [expr {[lindex $a 0] - [lindex $b 0]}]
    expr {$by_band != 0 ? $by_band : [lindex $a 1] - [lindex $b 1]}
  }}} $core_flops] {
  lappend core_order [lindex $flop 2]
}
set ring_order {}
foreach flop [lsort -command {apply {{a b} {
    set by_band [expr {[lindex $a 0] - [lindex $b 0]}]
    expr {$by_band != 0 ? $by_band : [lindex $a 1] - [lindex $b 1]}
  }}} $ring_flops] {
  lappend ring_order [lindex $flop 2]
}
set chains {}
set core_count [llength $core_order]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $core_count / 8}]
  set last [expr {($chain + 1) * $core_count / 8 - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains $ring_order

# A chain must not end on a synchronizer's first stage, and it ends on a
# flop with an asynchronous reset or set, so that scan_out is known from reset
# on in functional mode (the four-state check found it unknown when chains
# ended on data flops without reset). The nearest such flop before the end
# trades places with the last one.
proc is_first_stage {inst} {
  return [regexp $::sync_first_pattern [$inst getName]]
}
proc good_chain_end {inst} {
  if {[is_first_stage $inst]} {
    return 0
  }
  return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
}
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < 9} {incr chain} {
  set flops [lindex $chains $chain]
  set position [expr {[llength $flops] - 1}]
  while {$position > 0 && ![good_chain_end [lindex $flops $position]]} {
    incr position -1
  }
  if {$position != [llength $flops] - 1} {
    set last [lindex $flops end]
    set flops [lreplace $flops end end [lindex $flops $position]]
    set flops [lreplace $flops $position $position $last]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm Q] connect $previous
    }
  }

  # scan_out comes tied low from synthesis
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "place: chain $chain has [llength $flops] flops, ends on [[lindex $flops end] getName]"
}

# Ties, one cell per load
repair_tie_fanout -separation 5 $tie_master/LO
repair_tie_fanout -separation 5 $tie_master/HI

# Spare gates
# Each lane gets its group at the centre of its merge table, inputs tied
# low by a tie cell of its own, all kept from optimization.
for {set lane 0} {$lane < 4} {incr lane} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_lane${lane}${sep}u_merge_table${sep}" [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "no merge table cells found for lane $lane"
  }
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] "spare_lane${lane}_tie"]
  set tie_net [odb::dbNet_create $block "spare_lane${lane}_low"]
  [$tie findITerm LO] connect $tie_net
  $tie setLocation $center_x $center_y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set index 0
  foreach {kind number} $spare_kinds {
    for {set copy 0} {$copy < $number} {incr copy} {
      set spare [odb::dbInst_create $block [$db findMaster $kind] [format "spare_lane%d_%02d" $lane $index]]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $spare setLocation [expr {$center_x + ($index % 8) * 4 * $dbu}] [expr {$center_y + ($index / 8) * 3 * $dbu}]
      $spare setPlacementStatus PLACED
      $spare setDoNotTouch 1
      incr index
    }
  }
}
connect_supplies

# Placement with the chains and spares
global_placement -incremental -density 0.6 -pad_left 1 -pad_right 1
foreach blockage $partial_blockages {
  odb::dbBlockage_destroy $blockage
}
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement

source [file join [file dirname [info script]] sram_buffers.tcl]

# Timing repair
# Setup is repaired at the slow corner and hold at both. Registers are never
# copied, because a copy would sit on no scan chain.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -copy_registers off
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -copy_registers off
detailed_placement
connect_supplies
check_placement -verbose

# Flow checks
# Every macro on the manufacturing grid and inside the core, no two macros
# overlapping, every supply pin on a net, and no unconstrained endpoint.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macros [$first getName] and [$second getName] overlap"
    }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set setup_report [sta::redirect_string_end]
puts -nonewline $setup_report
if {[regexp {unconstrained endpoint} $setup_report]} {
  error "unconstrained endpoints after placement"
}

check_power_grid -net vccd1
check_power_grid -net vssd1

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v

# Reports
estimate_parasitics -placement
set merge_cells [get_cells u_lane*.u_merge_table.*]
set sram_cells [get_cells -hierarchical *u_macro]
set report [open $results_dir/3_place_timing.rpt w]
timing_section $report "Worst setup by group" -path_delay max -corner slow -group_path_count 2
timing_section $report "Merge-table update" -path_delay max -corner slow -from $merge_cells -to $merge_cells
timing_section $report "SRAM read capture" -path_delay max -corner slow -from $sram_cells
timing_section $report "SRAM inputs" -path_delay max -corner slow -to $sram_cells
timing_section $report "Input ports" -path_delay max -corner slow -from [all_inputs] -group_path_count 2
timing_section $report "Output ports" -path_delay max -corner slow -to [all_outputs] -group_path_count 2
timing_section $report "Hold at the fast corner" -path_delay min -corner fast -group_path_count 2
timing_section $report "Hold at the slow corner" -path_delay min -corner slow -group_path_count 2
sram_input_slews $report
close $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

