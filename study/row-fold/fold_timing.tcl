# Row-fold trial: setup slack at the slow corner after placement of the
# merge-table update and of the fold engine, per lane, from the placed
# database with placement parasitics (as 3_place_timing.rpt).
#   merge table (all): every path within a lane's merge table, as the section
#       "Merge-table update" of 3_place_timing.rpt
#   bin update: paths into the table from its own cells other than the fold
#       engine's registers, and from the band pass (merge_update_slack.tcl)
#   fold engine: paths from the fold engine's registers (fold_x, fold_match,
#       fold_rest, fold_x_valid) into the table

source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] .. .. flow reports.tcl]

estimate_parasitics -placement
set report [open $::env(FOLD_REPORT) w]

proc worst {from to} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -from $from -to $to -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return [list "" "" ""]
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

for {set lane 0} {$lane < 4} {incr lane} {
  set table [get_cells u_lane${lane}.u_merge_table.*]
  set fold_regs [get_cells u_lane${lane}.u_merge_table.fold_*]
  set band [get_cells u_lane${lane}.u_band_pass.*]
  set others {}
  foreach cell $table {
    if {![string match "*.u_merge_table.fold_*" [get_full_name $cell]]} {
      lappend others $cell
    }
  }
  puts $report "lane $lane: [llength $table] table cells, [llength $fold_regs] fold-engine cells by name"
  foreach {name from} [list "merge table (all)" $table "bin update" [concat $others $band] "fold engine" $fold_regs] {
    lassign [worst $from $table] slack start end
    if {$slack eq ""} {
      puts $report [format "  %-18s no path" $name]
    } else {
      puts $report [format "  %-18s %+.3f ns  %s -> %s" $name $slack $start $end]
    }
  }
}

foreach lane {0} {
  set table [get_cells u_lane${lane}.u_merge_table.*]
  set fold_regs [get_cells u_lane${lane}.u_merge_table.fold_*]
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -from $fold_regs -to $table -fields {fanout} -digits 3
  puts $report "\n== Fold engine, lane $lane\n[sta::redirect_string_end]"
}
close $report
