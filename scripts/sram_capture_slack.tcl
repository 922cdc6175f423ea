# Worst setup slack of the SRAM read captures on a routed layout
# Read data leaves dout0 after the falling edge, so each capture has half a
# period; the sign-off's slack check covers these paths among all others, and
# this names the worst one for the record.

source [file join [file dirname [info script]] routed_timing.tcl]

set limit $::env(SRAM_CAPTURE_MIN)
set srams [get_cells -quiet *.u_macro]
if {[llength $srams] != 9} {
  error "[llength $srams] SRAMs found, 9 expected"
}
set path [lindex [find_timing_paths -path_delay max -from $srams -group_path_count 1 -sort_by_slack] 0]
if {$path eq ""} {
  error "no timed path from the SRAM read data"
}
set slack [get_property $path slack]
set start [get_full_name [get_property $path startpoint]]
set end [get_property $path endpoint]
set end_name [get_full_name $end]
sta::redirect_string_begin
report_checks -path_delay max -from $srams -to $end -fields {slew cap fanout} -digits 3
set text [sta::redirect_string_end]
set report [open $::env(SRAM_CAPTURE_REPORT) w]
puts $report $text
close $report
set verdict [expr {$slack >= $limit ? "PASS" : "FAIL"}]
puts [format "%s SRAM capture: worst setup slack %+.3f ns, limit %+.3f ns, %s -> %s" $verdict $slack $limit \
  $start $end_name]
if {$verdict eq "FAIL"} {
  exit 1
}
