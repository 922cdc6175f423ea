# Synthesis of robinia_xip, or of the top that DESIGN_TOP names, at the slow corner
# Words: output folder, source list, constraints file, and 'units' to keep
# the unit modules apart for a report of cells by unit

lassign $argv out_dir source_list sdc_file layout
set design_top robinia_xip
if {[info exists ::env(DESIGN_TOP)]} {
  set design_top $::env(DESIGN_TOP)
}

set pdk_libs $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $pdk_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set tech_lef $pdk_libs/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set sram_libs [list \
  $pdk_libs/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $pdk_libs/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]

set channel [open $source_list]
set sources [split [string trim [read $channel]] "\n"]
close $channel

set_thread_count 4

# Libraries
# Probe and low-power cells are kept out as in the kit's flow. Scan and enable
# flops are kept out because scan insertion swaps plain flops for their scan
# twins after the floorplan, and the enable flop's twin is slow.
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}
read_liberty -dont_use $dont_use $cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_lef -tech $tech_lef

# Design rules
# Registers stay as written, constant or equal ones too, so that the reserved
# recipe bit and every register of the RTL pair by name in the sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
if {$layout eq "units"} {
  set units {xip_intake xip_binning xip_lane xip_verdict xip_regs xip_ring_node xip_tray_map xip_compartment_sum xip_chamfer_forward xip_band_pass xip_merge_table xip_lane_count}
  if {$design_top eq "robinia_xip2"} {
    set units {xip_intake xip_binning xip2_lane xip_verdict xip_regs xip_ring_node xip_tray_map xip_compartment_sum xip_chamfer_forward xip2_band_pass xip2_merge_table xip_lane_count}
  }
  set_keep_hierarchy $units
}
read_rtl -top $design_top {*}$sources
link_design $design_top
read_sdc -read_dir /opt/signoff $sdc_file

# The instantiated clock gates stay, also any whose enable turns out constant.
set_dont_touch [get_cells -hierarchical *_gate.u_cell]

# Revision B of the derivative maps at a higher effort for area. The other
# levels keep the default, so that their netlists stay as released.
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages $out_dir/stages

write_netlist $out_dir/$design_top.v

# Reports
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 > $out_dir/setup.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
