# Robinia-XIP 2 outline, SRAM places and channels, frozen at RTL freeze

# Die and core, um
set outline_die {0 0 3086.14 1969.28}
set outline_core {10.12 10.88 3076.02 1958.40}

# Channel above the lane SRAM of row k, west and east, um
set outline_channels {
  west,0 60 west,1 60 west,2 60 west,3 100
  east,0 60 east,1 60 east,2 100 east,3 60
}

# SRAMs: lower-left corner in um and orientation. The band SRAMs stand on
# the west core edge, the label SRAMs on the east one and the binning SRAM
# on the south edge at the spine centre.
set outline_macros {
  u_lane0.u_band_sram.u_macro     10.12 1481.76 R180
  u_lane1.u_band_sram.u_macro     10.12 1005.66 R180
  u_lane2.u_band_sram.u_macro     10.12  529.56 R180
  u_lane3.u_band_sram.u_macro     10.12   12.06 R180
  u_lane0.u_label_sram.u_macro  2392.92 1481.76 MX
  u_lane1.u_label_sram.u_macro  2392.92 1005.66 MX
  u_lane2.u_label_sram.u_macro  2392.92  488.16 MX
  u_lane3.u_label_sram.u_macro  2392.92   12.06 MX
  u_binning.u_sram.u_macro      1303.18   10.88 MX
}
