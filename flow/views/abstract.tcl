read_db $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)

# Every layer is blocked over the whole block. Signals use M1 to M7 and the
# supply mesh M8 and M9 across the full area, and a chip-level wire in the
# gaps between the exact shapes would couple to nets whose parasitics the
# block's own timing does not include.
write_abstract_lef -bloat_occupied_layers $views/taberg_ce.lef

# fillers, taps and decaps have no logic and stay out of the logical netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
puts "physical-only masters: $physical"
write_verilog -remove_cells $physical $views/taberg_ce.v
write_verilog -include_pwr_gnd $views/taberg_ce_pwr.v
