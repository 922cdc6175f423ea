# Robinia-XIP 2B outline, SRAM places and channels, frozen at RTL freeze (8d4d5f4)
# Written by scripts/derive_outline.py from the synthesized netlist

# Die and core, um
set outline_die {0 0 3020.82 1901.28}
set outline_core {5.06 2.72 3015.76 1898.56}

# Channel above the lane SRAM of row k, west and east, um
set outline_channels {
  west,0 46 west,1 46 west,2 46 west,3 86.2
  east,0 46 east,1 46 east,2 86.2 east,3 46
}

# SRAMs: lower-left corner in um and orientation
set outline_macros {
  u_lane0.u_band_sram.u_macro     5.06 1433.46 R180
  u_lane1.u_band_sram.u_macro     5.06 971.16 R180
  u_lane2.u_band_sram.u_macro     5.06 508.86 R180
  u_lane3.u_band_sram.u_macro     5.06 5.16 R180
  u_lane0.u_label_sram.u_macro  2332.66 1433.46 MX
  u_lane1.u_label_sram.u_macro  2332.66 971.16 MX
  u_lane2.u_label_sram.u_macro  2332.66 467.46 MX
  u_lane3.u_label_sram.u_macro  2332.66 5.16 MX
  u_binning.u_sram.u_macro      1270.52 2.72 MX
}
