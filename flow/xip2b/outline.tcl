# Robinia-XIP 2B outline, SRAM places and channels, frozen at RTL freeze (8d4d5f4)
# Written by scripts/derive_outline.py from the synthesized netlist

# Die and core, um
set outline_die {0 0 3025.42 1898.56}
set outline_core {5.52 2.72 3019.90 1895.84}

# Channel above the lane SRAM of row k, west and east, um
set outline_channels {
  west,0 46 west,1 46 west,2 46 west,3 86.2
  east,0 46 east,1 46 east,2 86.2 east,3 46
}

# Grid of the SRAM top edges, period and offset, um
set outline_top_grid {0.68 0.94}

# SRAMs: lower-left corner in um and orientation
set outline_macros {
  u_lane0.u_band_sram.u_macro     5.52 1430.60 R180
  u_lane1.u_band_sram.u_macro     5.52 968.20 R180
  u_lane2.u_band_sram.u_macro     5.52 505.80 R180
  u_lane3.u_band_sram.u_macro     5.52 3.28 R180
  u_lane0.u_label_sram.u_macro  2336.80 1430.60 MX
  u_lane1.u_label_sram.u_macro  2336.80 968.20 MX
  u_lane2.u_label_sram.u_macro  2336.80 465.68 MX
  u_lane3.u_label_sram.u_macro  2336.80 3.28 MX
  u_binning.u_sram.u_macro      1272.82 2.72 MX
}
