# Input slew at the SRAM pins on a routed layout

source [file join [file dirname [info script]] routed_timing.tcl]
source [file join [file dirname [info script]] .. flow reports.tcl]

set limit $::env(SRAM_SLEW_MAX)
set rows [sram_inputs]
if {[llength $rows] == 0} {
  error "no driven SRAM input pins found"
}

# Worst pin of each kind, then every pin from the slowest
set report [open $::env(SRAM_SLEW_REPORT) w]
puts $report "Kind      Slew (ns)  Pin, driver, driver to pin (um)"
foreach kind {addr0 din0 wmask0 csb0 web0 addr1 csb1} {
  foreach row $rows {
    lassign $row slew name master distance
    if {[regexp "/${kind}(\\\[|$)" $name]} {
      puts $report [format "%-8s  %.3f      %s  %s  %.1f" $kind $slew $name $master $distance]
      break
    }
  }
}
puts $report ""
sram_input_slews $report [llength $rows]
close $report

lassign [lindex $rows 0] worst name master distance
puts [format "SRAM inputs: worst slew %.3f ns at %s (%s, %.1f um away) over %d driven pins, limit %.2f ns" \
  $worst $name $master $distance [llength $rows] $limit]
if {$worst > $limit} {
  puts "FAIL SRAM input slew over its limit"
  exit 1
}
puts "PASS SRAM input slew"
