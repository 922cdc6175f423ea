# Netlist and abstract of a routed revision

read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $::env(VIEWS_CELL)} {
  error "the database holds [$block getName], not $::env(VIEWS_CELL)"
}

# Netlist
# Masters with supply pins only (fill, decap, taps) are left out. Antenna
# diodes stay, since their pin is a signal.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] ni {POWER GROUND}}}]
    if {1 ni $signals} {
      lappend physical [$master getName]
    }
  }
}
puts "views: netlist without [join [lsort $physical] {, }]"
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)

# Abstract
# Every layer that the block uses (li1 to met4) is blocked over the whole
# outline, and met5, which it leaves free, stays open for the chip grid.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)
