# Report helpers shared by the stages after placement

proc timing_section {channel title args} {
  sta::redirect_string_begin
  report_checks {*}$args -fields {fanout} -digits 3
  puts $channel "== $title\n[sta::redirect_string_end]"
}

# Mid arrival of clk_core at a pin, early and late averaged, at one corner
proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return NaN
}

# Clock latency, skew and SRAM clock pins against the register mean
proc clock_report {file_name} {
  set report [open $file_name w]
  foreach corner {slow fast} {
    foreach clock {clk_core clk_ring} {
      sta::redirect_string_begin
      report_clock_latency -clock $clock -corner $corner -digits 3
      report_clock_skew -setup -clock $clock -corner $corner -digits 3
      report_clock_skew -hold -clock $clock -corner $corner -digits 3
      puts $report "== $clock at $corner\n[sta::redirect_string_end]"
    }
  }

  puts $report "== SRAM clock pins against the register mean (ns)"
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [$inst getName]/clk0
    }
  }
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk_core $corner]
    puts $report [format "%s: register mean %.3f" $corner $mean]
    foreach name $srams {
      set arrival [clock_arrival [get_pins $name] $corner]
      puts $report [format "  %-36s %.3f  (%+.3f)" $name $arrival [expr {$arrival - $mean}]]
    }
  }

  set worst_slew 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "== Worst clock-pin slew over both corners: %.3f ns at %s" $worst_slew $worst_pin]
  close $report
}

proc timing_report {file_name} {
  set report [open $file_name w]
  timing_section $report "Worst setup by group" -path_delay max -corner slow -group_path_count 2
  timing_section $report "Hold at the fast corner" -path_delay min -corner fast -group_path_count 2
  timing_section $report "Hold at the slow corner" -path_delay min -corner slow -group_path_count 2
  sram_input_slews $report
  close $report
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# Worst slack, setup (max) or hold (min), as a number
proc worst_slack {side} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {([-\d.]+(?:e[-+]?\d+)?)\s*$} [string trim $text] -> slack]} {
    error "no worst $side slack in: $text"
  }
  return $slack
}

# SRAM inputs that a cell drives, as {slew pin driver distance} from the
# slowest. Clock pins belong to the tree, and a driver without inputs is a
# tie cell, whose constant has no slew.
proc sram_inputs {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $pin_name in {clk0 clk1} || $net eq "NULL"} {
        continue
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        continue
      }
      set inputs 0
      foreach driver_pin [[$driver getInst] getITerms] {
        if {[$driver_pin isInputSignal]} {
          incr inputs
        }
      }
      if {$inputs == 0} {
        continue
      }
      set pin [get_pins [$inst getName]/$pin_name]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      lassign [$iterm getAvgXY] - pin_x pin_y
      lassign [$driver getAvgXY] - driver_x driver_y
      set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu)}]
      lappend rows [list $slew [$inst getName]/$pin_name [[[$driver getInst] getMaster] getName] $distance]
    }
  }
  return [lsort -real -decreasing -index 0 $rows]
}

proc sram_input_slews {channel {count 8}} {
  set rows [sram_inputs]
  set over 0
  foreach row $rows {
    if {[lindex $row 0] > $::env(SRAM_SLEW_MAX)} {
      incr over
    }
  }
  puts $channel [format "== SRAM input slew: %d driven pins, %d over %.2f ns" [llength $rows] $over $::env(SRAM_SLEW_MAX)]
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    puts $channel [format "  %.3f  %-40s %-28s %6.1f um" {*}$row]
  }
}
