# Timing model of a routed revision at one corner

read_db $::env(VIEWS_DATABASE)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_CELL) $::env(VIEWS_OUT)
