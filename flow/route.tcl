source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set_placement_padding -masters $padded_masters -left 1 -right 1

# Layer adjustments
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
file delete $results_dir/5_1_groute_congestion.rpt
global_route -guide_file $results_dir/5_1_groute.guide \
  -congestion_report_file $results_dir/5_1_groute_congestion.rpt \
  -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -allow_congestion -verbose

estimate_parasitics -global_routing
puts "route: global route, before antenna repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Antennas
# The margin covers nets into the SRAMs, whose run-time LEF gives each
# input a gate area but no diffusion.
repair_antennas $::env(DIODE_MASTER) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
connect_supplies
check_placement -verbose
set antennas [check_antennas -report_file $results_dir/5_1_groute_antennas.rpt]
puts "route: $antennas antenna violations after repair at global route"

# Repair at global route
# Routed detours push a few SRAM data pins over their slew and load limits,
# which repair on the global routes catches with a margin. Timing repair runs
# only where setup or hold falls below the margins that placement and the
# clock tree repair to, because a full pass resizes cells on paths that meet
# and reroutes them for nothing. When hold was tested against zero here, a
# layout whose setup met went on with 0.06 ns of hold and 0.25 ns on the
# merge update, against 0.15 and 0.56 ns with the repair.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_LIMIT_MARGIN) -cap_margin $::env(ROUTE_LIMIT_MARGIN)
if {[worst_slack max] < $::env(SETUP_SLACK_MARGIN) || [worst_slack min] < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -copy_registers off
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -copy_registers off
}
detailed_placement
connect_supplies
global_route -end_incremental
estimate_parasitics -global_routing
timing_report $results_dir/5_1_groute_timing.rpt

write_db $results_dir/5_1_groute.odb
write_def $results_dir/5_1_groute.def

# Gate to detailed routing
# Detailed routing starts only with no overflow and timing nearly met at the
# global-route estimate.
sta::redirect_string_begin
report_wire_length -global_route -summary
set summary [sta::redirect_string_end]
puts -nonewline $summary
set overflow 0
if {[file exists $results_dir/5_1_groute_congestion.rpt]} {
  set channel [open $results_dir/5_1_groute_congestion.rpt]
  set overflow [regexp -all {congestion:\d+} [read $channel]]
  close $channel
}
puts "route: $overflow overflowed gcell edges at global route"
if {$overflow > 0} {
  error "global route overflows on $overflow gcell edges"
}
if {[worst_slack max] < -$::env(ROUTE_SETUP_ALLOWANCE) || [worst_slack min] < 0} {
  error "timing at global route is too far off for detailed routing"
}

# Detailed route
# A run that stops converging is ended by creating the stop file, and the
# time limit ends it cleanly with what is routed so far.
file delete $results_dir/5_2_route.stop
detailed_route -output_drc $results_dir/5_2_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_stop_file $results_dir/5_2_route.stop \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

set antennas [check_antennas -report_file $results_dir/5_2_route_antennas.rpt]
puts "route: $antennas antenna violations after detailed route"
if {$antennas > 0} {
  repair_antennas $::env(DIODE_MASTER) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  connect_supplies
  detailed_route -output_drc $results_dir/5_2_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_stop_file $results_dir/5_2_route.stop \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
  set antennas [check_antennas -report_file $results_dir/5_2_route_antennas.rpt]
  puts "route: $antennas antenna violations after the second repair"
}

write_db $results_dir/5_2_route.odb
write_def $results_dir/5_2_route.def
