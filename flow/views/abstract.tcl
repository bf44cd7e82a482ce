read_db $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]

# Every layer that the block uses is blocked over the whole outline. Signals
# use M1 to M7 and the supply mesh M8 and M9 across the full area, and a
# chip-level wire in the gaps between the exact shapes would couple to nets
# whose parasitics the block's own timing does not include.
set raw $views/work/abstract_raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set handle [open $raw]
set text [read $handle]
close $handle

# The tool's blockage is the bounding box of the used shapes, which leaves a
# strip along the south edge open, and it covers every pin. A chip-level
# router cannot reach a pin under a blockage on its own layer, so each pin
# gets a cut-out of one track pitch around it.
set pins {}
set layer ""
set section ""
set obstructions {}
foreach line [split $text \n] {
  if {[regexp {^  PIN (\S+)} $line -> section]} {
    continue
  }
  if {[regexp {^  (END \S+|OBS)$} $line -> section]} {
    continue
  }
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    if {$section eq "OBS"} {
      lappend obstructions $layer
    }
    continue
  }
  if {$section ni {"" OBS} && ![string match END* $section] && \
      [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    dict lappend pins $layer [list $x0 $y0 $x1 $y1]
  }
}
if {![llength $obstructions]} {
  error "no obstructions in $raw"
}

set blocked ""
foreach layer $obstructions {
  set tech_layer [$tech findLayer $layer]
  if {[$tech_layer getType] ne "ROUTING"} {
    continue
  }
  set pitch [$tech_layer getPitch]
  set free [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[dict exists $pins $layer]} {
    foreach rect [dict get $pins $layer] {
      lassign $rect x0 y0 x1 y1
      set cut [odb::newSetFromRect [expr {round($x0 * $dbu) - $pitch}] [expr {round($y0 * $dbu) - $pitch}] \
        [expr {round($x1 * $dbu) + $pitch}] [expr {round($y1 * $dbu) + $pitch}]]
      set free [odb::subtractSet $free $cut]
    }
  }
  append blocked "    LAYER $layer ;\n"
  foreach rect [odb::getRectangles $free] {
    append blocked [format "      RECT %.3f %.3f %.3f %.3f ;\n" [expr {double([$rect xMin]) / $dbu}] \
      [expr {double([$rect yMin]) / $dbu}] [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
  }
  puts "obstruction on $layer: [llength [odb::getRectangles $free]] rectangles"
}
if {$blocked eq ""} {
  error "no routing layer is blocked in $raw"
}
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
set text [string replace $text [expr {$start + 7}] [expr {$end - 1}] [string trimright $blocked \n]]
set handle [open $views/taberg_ce.lef w]
puts -nonewline $handle $text
close $handle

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
