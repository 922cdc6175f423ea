source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# Fill
filler_placement $::env(FILL_MASTERS)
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
