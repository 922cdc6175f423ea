source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# Fill
filler_placement $::env(FILL_MASTERS)

# Plain fill beside the padded cells
# The decap cells that the filler puts in the free site next to a tie cell
# or an and2_0 can break npc.2 as well (one marker beside an and2_0 in the
# first clean run with the output port buffers), so each decap that abuts
# one of them is replaced by fill_1 cells of the same width, which draw no
# poly and no npc.
set plain_fill [$db findMaster sky130_fd_sc_hd__fill_1]
set fill_width [$plain_fill getWidth]
set edges [dict create]
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict set edges [$box yMin],[$box xMin] $inst
    dict set edges [$box yMin],[$box xMax] $inst
  }
}
set replaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $padded_masters} {
    continue
  }
  set box [$inst getBBox]
  foreach key [list [$box yMin],[$box xMin] [$box yMin],[$box xMax]] {
    if {[dict exists $edges $key] && [dict get $edges $key] ni $replaced} {
      lappend replaced [dict get $edges $key]
    }
  }
}
set fill_index 0
foreach decap $replaced {
  set box [$decap getBBox]
  set orient [$decap getOrient]
  set y [$box yMin]
  set x1 [$box xMin]
  set x2 [$box xMax]
  odb::dbInst_destroy $decap
  for {set x $x1} {$x < $x2} {incr x $fill_width} {
    set fill [odb::dbInst_create $block $plain_fill PLAIN_FILL_$fill_index]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
    incr fill_index
  }
}
puts "finish: [llength $replaced] decap cells beside padded cells replaced by $fill_index fill_1 cells"
connect_supplies
check_placement -verbose

# Routing check with the fill in place
detailed_route -check_only -output_drc $results_dir/final_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set antennas [check_antennas -report_file $results_dir/final_antennas.rpt]
puts "finish: $antennas antenna violations"
check_power_grid -net vccd1
check_power_grid -net vssd1

write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $::env(FILL_MASTERS) $results_dir/final.v

# Reports
# The platform's extraction rules gave about two thirds of the clock latency
# that sign-off extracts, so the stage reports on global-route estimates, which
# came within 0.1 ns of it. Sign-off extracts its own.
estimate_parasitics -global_routing
clock_report $results_dir/final_clock.rpt
timing_report $results_dir/final_timing.rpt
report_wire_length -detailed_route -summary
report_design_area
