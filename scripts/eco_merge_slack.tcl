# Merge-table setup slack of a routed layout, with the one-cycle update and
# the resolve step's merge decision apart

source [file join [file dirname [info script]] routed_timing.tcl]

# The update ends in the region and contact tables. The decision register
# sits in the same module, so a figure over all the table's registers would
# give the decision path wherever it is the slower one.
set table_registers {region_valid region_open region_peak region_compartment region_root
  contact_valid contact_first contact_second contact_saddle}

set report [open $::env(MERGE_REPORT) w]
for {set lane 0} {$lane < 4} {incr lane} {
  set table u_lane${lane}.u_merge_table
  set starts [concat [get_cells $table.*] [get_cells u_lane${lane}.u_band_pass.*]]
  set updates {}
  foreach register $table_registers {
    lappend updates {*}[get_pins $table.${register}*/D]
  }
  foreach {name ends} [list update $updates decision [get_pins $table.item_merge*/D]] {
    if {[llength $ends] == 0} {
      error "no $name registers in lane $lane"
    }
    set path [lindex [find_timing_paths -path_delay max -from $starts -to $ends -sort_by_slack] 0]
    if {$path eq ""} {
      error "no timed $name path in lane $lane"
    }
    set line [format "lane %d %s %+.3f ns %s -> %s" $lane $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $report $line
  }
}
close $report
