source flow/views/corner.tcl

# The model is written from the functional constraints without
# set_driving_cell, set_load and set_timing_derate, since the chip level
# applies its own drivers, loads and on-chip variation to it. A driving cell
# on the clock port is counted into every arc. An output load read in the
# session is counted into the clock-to-output tables a second time (26 ps
# at the 10 fF of the eq_ outputs).
set handle [open flow/constraints/func.sdc]
set lines [split [read $handle] \n]
close $handle
set name [string tolower $corner]
set model_sdc $::env(VIEWS_DIR)/work/model_$name.sdc
set handle [open $model_sdc w]
foreach line $lines {
  if {![regexp {^\s*(set_driving_cell|set_load|set_timing_derate)\s} $line]} {
    puts $handle $line
  }
}
close $handle

set ::clock_tree_built 1
read_sdc $model_sdc

set path $::env(VIEWS_DIR)/taberg_ce_$name.lib
write_timing_model -library_name taberg_ce_$name -cell_name taberg_ce $path
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# write_timing_model lists the supply ports as plain inputs and ends the
# area without a semicolon. The supplies are rewritten as pg_pin groups that
# match the supply pins of the LEF, and the area is closed.
set handle [open $path]
set text [read $handle]
close $handle
regsub {(\n\s*area\s*:\s*[0-9.]+)\s*\n} $text "\\1;\n" text
regsub {comment\s*:\s*"";} $text {comment : "arcs through the SRAM macros rest on their typical views and are estimates";} text
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set supply [$bterm getName]
  if {$type eq "POWER"} {
    append voltage_maps "  voltage_map($supply, $voltage);\n"
    set pg_type primary_power
  } else {
    append voltage_maps "  voltage_map($supply, 0.0);\n"
    set pg_type primary_ground
  }
  set pg_pin "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $pg_type;\n    }"
  if {![regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text $pg_pin text]} {
    error "no pin $supply in $path"
  }
}
regsub {nom_voltage\s*:[^\n]*\n} $text "&$voltage_maps" text
set handle [open $path w]
puts -nonewline $handle $text
close $handle
