# Worst setup slack of the one-cycle merge-table update on a routed layout

source [file join [file dirname [info script]] routed_timing.tcl]

set limit $::env(MERGE_SLACK_MIN)
set report [open $::env(MERGE_REPORT) w]

# Paths into each lane's merge-table flops, from the table itself and from
# the band pass that looks up the neighbour labels
set worst ""
for {set lane 0} {$lane < 4} {incr lane} {
  set ends [get_cells u_lane${lane}.u_merge_table.*]
  set starts [concat $ends [get_cells u_lane${lane}.u_band_pass.*]]
  if {[llength $ends] == 0} {
    error "no merge-table cells in lane $lane"
  }
  set path [lindex [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no timed path into the lane $lane merge table"
  }
  set slack [get_property $path slack]
  set line [format "lane %d  %+.3f ns  %s -> %s" $lane $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $line
  puts $report $line
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_lane $lane
  }
}

set ends [get_cells u_lane${worst_lane}.u_merge_table.*]
set starts [concat $ends [get_cells u_lane${worst_lane}.u_band_pass.*]]
sta::redirect_string_begin
report_checks -path_delay max -from $starts -to $ends -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts $report "\n[sta::redirect_string_end]"
close $report

puts [format "merge update: worst setup slack %+.3f ns (lane %d), limit %+.3f ns" $worst $worst_lane $limit]
if {$worst < $limit} {
  puts "FAIL merge update below its limit"
  exit 1
}
puts "PASS merge update"
