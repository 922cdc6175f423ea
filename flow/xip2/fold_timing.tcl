# Placed setup slack at the slow corner of each lane's merge table, with the
# bin update and the fold engine apart. The bin update is every path into a
# table register other than fold_*, from the table or from the band pass that
# looks up the neighbour labels. The fold engine is every path that starts or
# ends at a fold_* register.

source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] .. reports.tcl]

estimate_parasitics -placement
set report [open $::env(FOLD_REPORT) w]

proc worst {from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    return {}
  }
  set path [lindex [find_timing_paths -path_delay max -corner slow -from $from -to $to -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return {}
  }
  return [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]]
}

proc worse {first second} {
  if {$first eq ""} {
    return $second
  }
  if {$second eq "" || [lindex $first 0] <= [lindex $second 0]} {
    return $first
  }
  return $second
}

set worst_fold {}
for {set lane 0} {$lane < 4} {incr lane} {
  set table [get_cells u_lane${lane}.u_merge_table.*]
  set band [get_cells u_lane${lane}.u_band_pass.*]
  set fold {}
  set rest {}
  foreach cell $table {
    if {[string match "*.u_merge_table.fold_*" [get_full_name $cell]]} {
      lappend fold $cell
    } else {
      lappend rest $cell
    }
  }
  if {[llength $table] == 0} {
    error "no merge-table cells in lane $lane"
  }
  if {[llength $fold] == 0} {
    error "no fold_* registers in the lane $lane merge table"
  }
  puts $report "lane $lane: [llength $table] table cells, [llength $fold] fold-engine cells by name"
  set sources [concat $table $band]
  set results [list \
    "merge table (all)" [worst $sources $table] \
    "bin update" [worst [concat $rest $band] $rest] \
    "fold engine" [worse [worst $fold $table] [worst $sources $fold]]]
  foreach {name result} $results {
    if {$result eq ""} {
      puts $report [format "  %-18s no path" $name]
    } else {
      lassign $result slack start end
      puts $report [format "  %-18s %+.3f ns  %s -> %s" $name $slack [get_full_name $start] [get_full_name $end]]
    }
  }
  set worst_fold [worse $worst_fold [lindex $results 5]]
}

# Worst fold-engine path in full
if {$worst_fold ne ""} {
  lassign $worst_fold slack start end
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -from $start -to $end -fields {fanout} -digits 3
  puts $report "\n== Worst fold-engine path\n[sta::redirect_string_end]"
}
close $report
