# Constraints of one mode as a file of their own, for the routed netlist

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# Every corner with its own cells and parasitics
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners cell_lib $::env(VIEWS_CELL_LIBS) spef $::env(VIEWS_SPEFS) {
  read_liberty -corner $corner $cell_lib
  foreach lib $::env(VIEWS_SRAM_LIBS) {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $spef
}

# The flow leaves scan_en and test_mode free so that shift paths are repaired
# with the functional ones. Here they are held by mode, as in sign-off.
unset -nocomplain ::env(SDC_TEST_PINS)
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)

# The port budgets count from the register nearest the mean clock arrival at
# every corner, which write_sdc names as a literal reference pin.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_OUT)
