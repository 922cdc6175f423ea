# Read-back of a standalone SDC against the hand-off netlist

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_CELL)

set failures 0
proc verdict {ok what} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $what"
  if {!$ok} {
    incr ::failures
  }
}

set sdc $::env(VIEWS_CHECKED_SDC)
set mode $::env(VIEWS_MODE)
set core_period $::env(VIEWS_CORE_PERIOD)
set file [open $sdc]
set text [read $file]
close $file

# Nothing of the build machine
set paths [regexp -all -inline {(?:^|[\s"\{])/(?:opt|work|var|tmp|home|root|usr|mnt)/\S*} $text]
verdict [expr {![llength $paths]}] "no machine paths [lrange $paths 0 2]"
verdict [expr {![regexp -line {env\(|getenv|^\s*source\s} $text]}] "no environment or sourced files"

# The file is read with an empty environment, so that a constraint that still
# needed one would stop here.
foreach name [array names ::env] {
  if {$name ni {PATH HOME}} {
    unset ::env($name)
  }
}
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$read_error} {
  puts $message
}
set misses [regexp -all -line -inline {^.*(?:not found|Warning|Error|ERROR|WARNING).*$} $log]
verdict [expr {!$read_error && ![llength $misses]}] "read cleanly, [llength $misses] warnings [lrange $misses 0 2]"

# Clocks and test pins of the mode
set periods [dict create func [list clk_core $core_period clk_ring 100.0] shift {clk_core 50.0 clk_ring 50.0}]
dict for {clock period} [dict get $periods $mode] {
  set found [get_clocks -quiet $clock]
  set actual [expr {[llength $found] ? [get_property $found period] : "none"}]
  verdict [expr {$actual ne "none" && abs($actual - $period) < 1e-3}] "$clock period $actual ns"
}
set held [expr {$mode eq "func" ? 0 : 1}]
foreach pin {scan_en test_mode} {
  verdict [regexp "set_case_analysis $held \\\[get_ports \\{?$pin\\}?\\\]" $text] "$pin held at $held"
}
set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} $text]]
verdict [expr {[llength $references] >= 2}] "port budgets against [llength $references] reference registers"

if {$failures} {
  puts "check_view_sdc: $failures failures"
  exit 1
}
