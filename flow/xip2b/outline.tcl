# Robinia-XIP 2B trial outline
# Written by scripts/derive_outline.py from the synthesized netlist

# Die and core, um
set outline_die {0 0 3095.34 1936.64}
set outline_core {5.06 5.44 3090.28 1931.20}

# Channel above the lane SRAM of row k, west and east, um
set outline_channels {
  west,0 52.9 west,1 52.9 west,2 52.9 west,3 93.1
  east,0 52.9 east,1 52.9 east,2 93.1 east,3 52.9
}

# SRAMs: lower-left corner in um and orientation
set outline_macros {
  u_lane0.u_band_sram.u_macro     5.06 1461.06 R180
  u_lane1.u_band_sram.u_macro     5.06 991.86 R180
  u_lane2.u_band_sram.u_macro     5.06 522.66 R180
  u_lane3.u_band_sram.u_macro     5.06 12.06 R180
  u_lane0.u_label_sram.u_macro  2407.18 1461.06 MX
  u_lane1.u_label_sram.u_macro  2407.18 991.86 MX
  u_lane2.u_label_sram.u_macro  2407.18 481.26 MX
  u_lane3.u_label_sram.u_macro  2407.18 12.06 MX
  u_binning.u_sram.u_macro      1307.78 5.44 MX
}
