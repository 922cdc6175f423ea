# Read-back of the block's timing models, slow corner first

source [file join [file dirname [info script]] view_ports.tcl]

set cell $::env(VIEWS_CELL)
set corners $::env(VIEWS_CORNERS)
set models $::env(VIEWS_LIBERTY)
if {[llength $corners] != [llength $models]} {
  error "[llength $models] models for [llength $corners] corners"
}

# The block alone in a harness of its own ports
set ports [netlist_ports $::env(VIEWS_NETLIST) $cell]
set harness $::env(VIEWS_HARNESS)
set file [open $harness w]
puts $file "module views_harness ([join [lmap port $ports {lindex $port 1}] {, }]);"
foreach port $ports {
  lassign $port direction name msb lsb
  puts $file [expr {$msb eq "" ? " $direction $name;" : " $direction \[$msb:$lsb\] $name;"}]
}
puts $file " $cell u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 1] [lindex $port 1]}] {, }]);"
puts $file "endmodule"
close $file

read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)
define_corners {*}$corners
foreach corner $corners model $models {
  read_liberty -corner $corner $model
}
read_verilog $harness
link_design views_harness

set period $::env(VIEWS_CORE_PERIOD)
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]

# The clock-to-output arcs count from the block's clock pin and include its
# own tree. With ideal clocks the timer would take that tree off again.
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk_core [get_ports {pix_tdata[0]}]
set_output_delay 0 -clock clk_core [get_ports {res_tdata[0]}]
set_output_delay 0 -clock clk_ring [get_ports {ring_out_data[0]}]
set_load 0.010 [all_outputs]

set failures 0
proc verdict {ok what} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $what"
  if {!$ok} {
    incr ::failures
  }
}

# With zero external delays the slack gives the arc itself: late arrival is
# the period less the setup slack, early arrival the hold slack.
proc slack {side corner args} {
  set paths [find_timing_paths -path_delay $side -corner $corner {*}$args]
  if {![llength $paths]} {
    error "no $side path $args at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

set late {}
foreach corner $corners {
  set core_late [expr {$period - [slack max $corner -to [get_ports {res_tdata[0]}]]}]
  set core_early [slack min $corner -to [get_ports {res_tdata[0]}]]
  set ring_late [expr {100.0 - [slack max $corner -to [get_ports {ring_out_data[0]}]]}]
  set ring_early [slack min $corner -to [get_ports {ring_out_data[0]}]]
  set setup [expr {$period - [slack max $corner -from [get_ports {pix_tdata[0]}]]}]
  set hold [expr {-[slack min $corner -from [get_ports {pix_tdata[0]}]]}]
  puts [format "arc %-13s clk_core -> res_tdata\[0\] %.3f late %.3f early, clk_ring -> ring_out_data\[0\] %.3f late %.3f early, pix_tdata\[0\] setup %.3f hold %.3f ns" \
    $corner $core_late $core_early $ring_late $ring_early $setup $hold]
  verdict [expr {$core_early > 0 && $core_early <= $core_late}] "$corner early clock to output within late"
  lappend late $core_late
}

# Each corner must be clearly faster than the one before it, which a model
# written with the slow corner still loaded would not be.
set ordered 1
foreach slower [lrange $late 0 end-1] faster [lrange $late 1 end] {
  if {$faster > 0.95 * $slower} {
    set ordered 0
  }
}
verdict $ordered "corner order of clk_core -> res_tdata\[0\]: [join [lmap value $late {format %.3f $value}] { > }] ns, 5% apart at least"

if {$failures} {
  puts "check_view_liberty: $failures failures"
  exit 1
}
