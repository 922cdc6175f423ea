source [file join [file dirname [info script]] setup.tcl]

connect_supplies
set_voltage_domain -power vccd1 -ground vssd1

# Core grid
# met1 rails and met4 straps over the spine and the channels; met5 is left
# to the chip grid.
define_pdn_grid -name core -starts_with POWER -pins met4
add_pdn_stripe -grid core -layer met1 -followpins -width 0.48
add_pdn_stripe -grid core -layer met4 -width 1.6 -spacing 3.4 -pitch 54.28 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}

# SRAM rings
# Each SRAM has its supply ring on met3 and met4 inside its outline. met3
# straps cross the ring's met4 sides and join the core straps beside it.
define_pdn_grid -name sram -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer met3 -width 1.6 -spacing 3.4 -pitch 40 -offset 20
add_pdn_connect -grid sram -layers {met3 met4}

pdngen

write_db $results_dir/2_pdn.odb
write_def $results_dir/2_pdn.def
