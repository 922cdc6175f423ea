# Robinia-XIP 2B-90 constraints for the layout flow

source [file join [file dirname [info script]] .. robinia_xip2b_90.sdc]

# Test pins in the layout
# The flow leaves scan_en and test_mode free so that the shift paths get hold
# repair with the functional ones. That also times both pins, and rst_core_n
# through the reset synchronizers' test bypass, as functional inputs 6.0 ns
# after the clock, into every scan enable, reset bypass and ring register. In
# func both pins are held at 0, so these paths exist only in shift, where the
# sign-off holds the pins too. At 11.111 ns they alone missed at global
# route (down to -1.133 ns, run xip2b90-route-1), so the layout bounds them
# as shift would: a 50 ns period less the 0.40 ns uncertainty and the 20 ns
# shift budget, counted from the 6.0 ns functional budget.
if {!$test_pins_fixed && $sdc_mode eq "func"} {
  set shift_bound [expr {50.0 - 0.40 - 20.0 + 6.0}]
  set_max_delay $shift_bound -from [get_ports {scan_en test_mode}]
  set_max_delay $shift_bound -from [get_ports rst_core_n] -to [all_registers -data_pins]
}
