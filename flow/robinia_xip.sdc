# Robinia-XIP constraints, functional and scan shift modes

set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not $sdc_mode"
}

# The layout flow sets SDC_TEST_PINS to free, so that scan_en and test_mode
# stay live and the shift paths get hold repair along with the functional ones.
set test_pins_fixed 1
if {[info exists ::env(SDC_TEST_PINS)] && $::env(SDC_TEST_PINS) eq "free"} {
  set test_pins_fixed 0
}

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Port groups
set pixel_inputs  [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser[*]}]
set pixel_outputs [get_ports pix_tready]
set result_inputs  [get_ports res_tready]
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set ring_inputs  [get_ports {ring_in_valid ring_in_sof ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]
set core_control_inputs [get_ports {rst_core_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set ring_control_inputs [get_ports {rst_ring_n scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_scan_outputs [get_ports {scan_out[8]}]

# Clocks
if {$sdc_mode eq "func"} {
  create_clock -name clk_core -period 13.333 [get_ports clk_core]
  create_clock -name clk_ring -period 100.0 [get_ports clk_ring]
} else {
  create_clock -name clk_core -period 50.0 [get_ports clk_core]
  create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
}
set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test pins
if {$test_pins_fixed && $sdc_mode eq "func"} {
  # Functional mode runs with scan shift off and the reset synchronizers in use.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$test_pins_fixed && $sdc_mode eq "shift"} {
  # Scan shift holds the chains in shift and the resets on the pins.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Loads
set_load 0.020 $result_outputs
set_load 0.010 [concat $pixel_outputs $ring_outputs $core_scan_outputs $ring_scan_outputs]

# Drivers
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_ring}]
if {$sdc_mode eq "func"} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [concat $pixel_inputs $result_inputs]
} else {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [concat $pixel_inputs $result_inputs]
}
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [concat $ring_inputs $core_control_inputs $ring_control_inputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get twice the derate of the cells.
set sram_masters [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters

# Slew limit
# The kit gives the SRAM address and mask pins a 0.04 ns limit that no driver
# meets. OpenSTA takes no slew limit on an instance pin, so the limit that they
# are held to is set on the whole design, at half the cells' own limit at the
# slow corner.
set_max_transition 0.75 [current_design]

# Port budgets, against the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

if {$sdc_mode eq "func"} {
  set pixel_ns 6.0
  set result_ns 7.3
  set ring_ns 40.0
  set control_ns 6.0
} else {
  set pixel_ns 20.0
  set result_ns 20.0
  set ring_ns 20.0
  set control_ns 20.0
}

# Pixel stream
set_input_delay {*}$core_outside -max $pixel_ns $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max $pixel_ns $pixel_outputs
set_output_delay {*}$core_outside -min 0.0 $pixel_outputs

# Results
set_input_delay {*}$core_outside -max $result_ns $result_inputs
set_input_delay {*}$core_outside -min 0.0 $result_inputs
set_output_delay {*}$core_outside -max $result_ns $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# Register ring
set_input_delay {*}$ring_outside -max $ring_ns $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_ns $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Resets and test pins
set_input_delay {*}$core_outside -max $control_ns $core_control_inputs
set_input_delay {*}$core_outside -min 0.0 $core_control_inputs
set_input_delay {*}$ring_outside -max $control_ns $ring_control_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_control_inputs
set_output_delay {*}$core_outside -max $control_ns $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_output_delay {*}$ring_outside -max $control_ns $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_outputs

# Crossings between clk_core and clk_ring
if {$sdc_mode eq "func"} {
  # The clocks are asynchronous. The request and acknowledge pass two-flop
  # synchronizers, and the payload each way (address, data and direction to the
  # core, read data and done to the ring) is held while the handshake that
  # qualifies it settles. One core period bounds every such path so that the
  # payload lands before its qualifier can, and hold is not checked across.
  set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
  set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

  # The raw rst_core_n also clears the ring node's own copy of the core reset,
  # which releases through its synchronizer in clk_ring. Its budget counts
  # against clk_core, so the path is bounded like the other crossings.
  set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_ring]
  set_false_path -hold -from [get_ports rst_core_n] -to [get_clocks clk_ring]
}
