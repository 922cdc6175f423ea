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

# Fold engine of a derivative's table: every path that starts or ends at
# one of its fold_* registers, and the bin update apart from it
set worst_fold ""
for {set lane 0} {$lane < 4} {incr lane} {
  set table [get_cells u_lane${lane}.u_merge_table.*]
  set fold [get_cells -quiet u_lane${lane}.u_merge_table.fold_*]
  if {[llength $fold] == 0} {
    continue
  }
  set sources [concat $table [get_cells u_lane${lane}.u_band_pass.*]]
  set found {}
  foreach {from to} [list $fold $table $sources $fold] {
    set path [lindex [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -sort_by_slack] 0]
    if {$path ne ""} {
      lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {[llength $found] == 0} {
    error "no timed path through the lane $lane fold engine"
  }
  lassign [lindex [lsort -real -index 0 $found] 0] slack startpoint endpoint
  set line [format "lane %d fold engine  %+.3f ns  %s -> %s" $lane $slack $startpoint $endpoint]
  puts $line
  puts $report $line
  if {$worst_fold eq "" || $slack < $worst_fold} {
    set worst_fold $slack
  }
}

set ends [get_cells u_lane${worst_lane}.u_merge_table.*]
set starts [concat $ends [get_cells u_lane${worst_lane}.u_band_pass.*]]
sta::redirect_string_begin
report_checks -path_delay max -from $starts -to $ends -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts $report "\n[sta::redirect_string_end]"
close $report

puts [format "merge update: worst setup slack %+.3f ns (lane %d), limit %+.3f ns" $worst $worst_lane $limit]
if {$worst_fold ne ""} {
  puts [format "fold engine: worst setup slack %+.3f ns, limit %+.3f ns" $worst_fold $limit]
}
if {$worst < $limit || ($worst_fold ne "" && $worst_fold < $limit)} {
  puts "FAIL merge update below its limit"
  exit 1
}
puts "PASS merge update"
