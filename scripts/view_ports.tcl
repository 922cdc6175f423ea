# Ports of a cell from the declarations at the head of its Verilog netlist,
# as {direction name msb lsb}, with msb and lsb empty for a single bit
proc netlist_ports {netlist cell} {
  set file [open $netlist]
  set ports {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp "^module $cell\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
      lappend ports [list $direction $name $msb $lsb]
    } elseif {$inside && [llength $ports] && [regexp {^\s*(wire|[a-z])} $line]} {
      break
    }
  }
  close $file
  if {![llength $ports]} {
    error "no ports of $cell in $netlist"
  }
  return $ports
}

# Port names one bit each, as LEF and Liberty give them
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction name msb lsb
    if {$msb eq ""} {
      lappend bits $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
  }
  return $bits
}
