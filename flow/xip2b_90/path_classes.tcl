# Placed setup timing by path class, at the slow corner in functional mode
# with the test pins held as in sign-off. For each class: the worst slack,
# the count of failing endpoints, and the worst path's cell delay, wire
# delay and start and end. The classes follow the plan's accounting for the
# 90 MHz grade; a path may fall in more than one (a band-pass register fed
# from an SRAM capture, say), and the totals line counts every endpoint once.
#
# PATH_CLASS_REPORT names the report. Every class must find at least one
# path, or the script stops: an empty class would read as met.

unset -nocomplain ::env(SDC_TEST_PINS)
source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] .. reports.tcl]

# Behind the clock tree the budgets count from its mean arrival
set stage placed
if {[info exists ::env(PATH_CLASS_TREE)] && $::env(PATH_CLASS_TREE)} {
  set ::clock_tree_built 1
  read_sdc $::env(DESIGN_SDC)
  set_propagated_clock [all_clocks]
  set stage "behind the clock tree"
}
if {[info exists ::env(PATH_CLASS_PARASITICS)] && $::env(PATH_CLASS_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
  set stage "$stage, global routes"
} else {
  estimate_parasitics -placement
}
set report [open $::env(PATH_CLASS_REPORT) w]
set period [get_property [get_clocks clk_core] period]
puts $report [format "clk_core period %.3f ns, %s, slow corner, func with the test pins held" $period $stage]

# Cell and wire delay along a path: the step into an instance input pin or a
# top output port is wire, every other step is cell (clock to output, input
# to output, and the input port's own delay)
proc delay_split {path} {
  set cell 0.0
  set wire 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      set name [get_full_name $pin]
      set is_port [expr {[llength [get_ports -quiet $name]] && [string first / $name] < 0}]
      set direction [get_property $pin direction]
      if {(!$is_port && $direction eq "input") || ($is_port && $direction eq "output")} {
        set wire [expr {$wire + $step}]
      } else {
        set cell [expr {$cell + $step}]
      }
    }
    set previous $arrival
  }
  return [list $cell $wire]
}

# $args are find_timing_paths filters. Returns the worst path and the count
# of endpoints with negative slack.
proc class_paths {args} {
  set worst [lindex [find_timing_paths -path_delay max -corner slow {*}$args -group_path_count 1 -sort_by_slack] 0]
  set failing [find_timing_paths -path_delay max -corner slow {*}$args -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max 0.0 -unique_paths_to_endpoint]
  set ends {}
  foreach path $failing {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  return [list $worst [dict size $ends]]
}

set worst_paths {}
proc class_line {name args} {
  lassign [class_paths {*}$args] path failing
  if {$path eq ""} {
    error "path class $name found no path"
  }
  lassign [delay_split $path] cell wire
  set slack [get_property $path slack]
  puts $::report [format "%-30s %+7.3f ns  %6d failing  cell %6.3f  wire %6.3f  %s -> %s" $name $slack $failing \
    $cell $wire [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  lappend ::worst_paths $name $path
}

# Registers and pins of each class
proc cells_matching {pattern} {
  return [get_cells -quiet $pattern]
}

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
  class_line "lane $lane bin update" -from [concat $rest $band] -to $rest
  class_line "lane $lane fold engine (to)" -from [concat $table $band] -to $fold
  class_line "lane $lane fold engine (from)" -from $fold -to $table
  class_line "lane $lane band pass" -to $band
  class_line "lane $lane forward transform" -to [get_cells u_lane${lane}.u_chamfer_forward.*]
  class_line "lane $lane compartment product" -to [get_cells u_lane${lane}.u_compartment_sum.*]
}

set sram_outputs [get_pins *.u_macro/dout0*]
set sram_inputs [get_pins {*.u_macro/addr0* *.u_macro/din0* *.u_macro/wmask0* *.u_macro/csb0 *.u_macro/web0}]
class_line "SRAM half-cycle captures" -from $sram_outputs
class_line "SRAM inputs" -to $sram_inputs
class_line "pixel inputs" -from [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser[*]}]
class_line "pixel ready output" -to [get_ports pix_tready]
class_line "result inputs" -from [get_ports res_tready]
class_line "result outputs" -to [get_ports {res_tdata[*] res_tvalid res_tlast}]
set clears [get_pins -quiet {*/RESET_B */SET_B}]
class_line "rst_core_n recovery ([llength $clears] pins)" -from [get_cells u_rst_core.*] -to $clears
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "sky130_fd_sc_hd__*dlclkp*" [[$inst getMaster] getName]]} {
    lappend gates [get_pins [$inst getName]/GATE]
  }
}
class_line "clock-gate enables ([llength $gates])" -to $gates
class_line "crossings clk_ring to clk_core" -from [get_clocks clk_ring] -to [get_clocks clk_core]
class_line "crossings clk_core to clk_ring" -from [get_clocks clk_core] -to [get_clocks clk_ring]
foreach unit {u_intake u_binning u_verdict u_regs} {
  class_line "$unit" -to [get_cells ${unit}.*]
}
class_line "clk_core, every path" -to [get_clocks clk_core]
class_line "clk_ring, every path" -to [get_clocks clk_ring]

# Where each lane's table and band pass sit against its own SRAMs: the
# centroid of each unit's named cells (registers and the cells that
# synthesis named after them) and each SRAM's centre, um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centroid {prefix} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$::block getInsts] {
    if {[string match "${prefix}*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cells under $prefix"
  }
  return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}] $count]
}
puts $report "\n== Unit centroids against the lane's SRAM centres (um)"
for {set lane 0} {$lane < 4} {incr lane} {
  set line "lane $lane:"
  foreach unit {u_merge_table u_band_pass u_chamfer_forward} {
    lassign [centroid u_lane${lane}.${unit}.] x y count
    append line [format "  %s (%.0f, %.0f) %d cells" $unit $x $y $count]
  }
  foreach sram {u_band_sram u_label_sram} {
    set inst [$block findInst u_lane${lane}.${sram}.u_macro]
    set box [$inst getBBox]
    append line [format "  %s centre (%.0f, %.0f)" $sram [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  puts $report $line
}

# The worst path of the SRAM, merge, pixel and crossing classes in full
foreach {name path} $worst_paths {
  if {$name in {"lane 0 bin update" "pixel inputs" "crossings clk_core to clk_ring"} || [string match "SRAM*" $name] || [string match "clk_core*" $name]} {
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -from [get_property $path startpoint] \
      -to [get_property $path endpoint] -fields {fanout cap} -digits 3
    puts $report "\n== $name\n[sta::redirect_string_end]"
  }
}
close $report
