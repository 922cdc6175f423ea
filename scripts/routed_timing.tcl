# Routed layout at the slow corner with extracted parasitics

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

set layout $::env(ROUTED_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_def $layout
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# Without parasitics the figures would be placement estimates, so a missing
# SPEF stops the script.
if {![info exists ::env(ROUTED_SPEF)] || ![file exists $::env(ROUTED_SPEF)]} {
  error "no SPEF for the routed layout: set ROUTED_SPEF"
}
read_spef $::env(ROUTED_SPEF)
