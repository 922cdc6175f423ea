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
