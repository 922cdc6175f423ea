# Synthesis of one merge table alone with the block's settings, for its cell
# count and slack. Words: output folder, top module, source file, the
# SCAN_PORTS value written into a copy of that file, and optionally the
# effort of synthesis and 'netlist' to write the netlist and the stages that
# guide an equivalence proof.

lassign $argv out_dir top source scan_ports effort netlist

set pdk_libs $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $pdk_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set tech_lef $pdk_libs/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set package [file join [file dirname $source] xip_pkg.sv]

set_thread_count 2

set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}
read_liberty -dont_use $dont_use $cell_lib
read_lef -tech $tech_lef
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A copy with the scan width in place of the default
set copy [file join $out_dir [file tail $source]]
set channel [open $source]
set text [read $channel]
close $channel
if {$scan_ports ne ""} {
  regsub {parameter int SCAN_PORTS = [0-9]+} $text "parameter int SCAN_PORTS = $scan_ports" text
}
set channel [open $copy w]
puts -nonewline $channel $text
close $channel

read_rtl -top $top $package $copy
link_design $top
create_clock -name clk -period 13.333 [get_ports {clk gated_clk}]
set options {}
if {$effort ne ""} {
  lappend options -effort $effort
}
if {$netlist eq "netlist"} {
  lappend options -stages $out_dir/stages
}
synthesize {*}$options
if {$netlist eq "netlist"} {
  write_netlist $out_dir/$top.v
}

report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 3 > $out_dir/setup.rpt
