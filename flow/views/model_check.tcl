source flow/views/corner.tcl

set name [string tolower $corner]
set library $::env(VIEWS_LIB)
set tolerance $::env(VIEWS_TOLERANCE_PS)
set result $::env(VIEWS_RESULT)

# timing model arcs by pin: setup and hold values, clock-to-output tables
# over the load, and each pin's own capacitance
set arcs {}
set capacitances {}
set handle [open $library]
set pin ""
set type ""
set table ""
set index {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
    continue
  }
  if {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> value]} {
    dict set capacitances $pin $value
    continue
  }
  if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    continue
  }
  if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
    continue
  }
  if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
    set index [split [string map {" " ""} $numbers] ,]
    continue
  }
  if {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> numbers]} {
    set values [split [string map {" " ""} $numbers] ,]
    if {[string match *constraint $table]} {
      dict lappend arcs $pin,$type [lindex $values 0]
    } else {
      dict lappend arcs $pin,$type [list $index $values]
    }
    set table ""
  }
}
close $handle
if {![dict size $arcs]} {
  error "no timing arcs read from $library"
}

proc interpolate {index values x} {
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $x} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Flat timing of the block at this corner, with every port at the clock
# edge of clk_core, as a chip-level timer sees the model's arcs. Both sides
# are free of derates and driving cells, and the flat side keeps the loads of
# the constraints. The model leaves the block's clock uncertainty to the
# chip's own constraints, so it is taken out of the flat figures here. The
# model gives rst_n the setup arc of its synchronizer's first register, so
# the flat side times it as a plain setup check, without the one-period
# bound of the block's constraints.
set handle [open flow/constraints/func.sdc]
set lines {}
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_timing_derate|set_max_delay)\s} $line]} {
    lappend lines $line
  }
}
close $handle
set flat_sdc $::env(VIEWS_DIR)/work/model_check_$name.sdc
set handle [open $flat_sdc w]
puts $handle [join $lines \n]
close $handle
set ::clock_tree_built 1
read_sdc $flat_sdc
set inputs [get_ports {dm_valid dm_data[*] dm_cfg dm_last eq_tready rst_n scan_en scan_in[*]}]
set outputs [all_outputs]
set_input_delay 0 -clock clk_core $inputs
set_output_delay 0 -clock clk_core $outputs
regexp -line {^\s*set_clock_uncertainty -setup (\S+)} [join $lines \n] -> setup_margin
regexp -line {^\s*set_clock_uncertainty -hold (\S+)} [join $lines \n] -> hold_margin
set period [get_property [get_clocks clk_core] period]

proc first_path {args} {
  return [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
}

set report [open $result w]
puts $report [format "%-16s %-12s %9s %9s %7s" port check model flat difference]
set compared 0
set failures 0
set worst 0.0
proc compare {port check model flat} {
  upvar report report compared compared failures failures worst worst tolerance tolerance
  incr compared
  if {$model eq "" || $flat eq ""} {
    puts $report [format "%-16s %-12s %9s %9s %7s  FAIL, one side has no arc" $port $check \
      [expr {$model eq "" ? "none" : [format %.1f $model]}] [expr {$flat eq "" ? "none" : [format %.1f $flat]}] -]
    incr failures
    return
  }
  set difference [expr {$model - $flat}]
  set worst [expr {max($worst, abs($difference))}]
  set verdict [expr {abs($difference) <= $tolerance ? "" : "  FAIL"}]
  if {$verdict ne ""} {
    incr failures
  }
  puts $report [format "%-16s %-12s %9.1f %9.1f %+7.1f%s" $port $check $model $flat $difference $verdict]
}

foreach port [lmap object $inputs {get_full_name $object}] {
  set path [first_path -from [get_ports $port] -path_delay max]
  set flat ""
  if {$path ne ""} {
    set flat [expr {$period - [sta::time_sta_ui [$path slack]] - $setup_margin}]
  }
  set model ""
  if {[dict exists $arcs $port,setup_rising]} {
    set model [tcl::mathfunc::max {*}[dict get $arcs $port,setup_rising]]
  }
  if {$model ne "" || $flat ne ""} {
    compare $port setup $model $flat
  }
  set path [first_path -from [get_ports $port] -path_delay min]
  set flat ""
  if {$path ne ""} {
    set flat [expr {-[sta::time_sta_ui [$path slack]] - $hold_margin}]
  }
  set model ""
  if {[dict exists $arcs $port,hold_rising]} {
    set model [tcl::mathfunc::max {*}[dict get $arcs $port,hold_rising]]
  }
  if {$model ne "" || $flat ne ""} {
    compare $port hold $model $flat
  }
}

foreach port [lmap object $outputs {get_full_name $object}] {
  # A chip-level timer looks the table up at the external load plus the
  # model pin's own capacitance, which is the block's wire to the port.
  if {![dict exists $capacitances $port]} {
    error "no capacitance for $port in $library"
  }
  set load [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]] + [dict get $capacitances $port]}]
  set path [first_path -to [get_ports $port] -path_delay max]
  set flat ""
  if {$path ne ""} {
    set flat [sta::time_sta_ui [$path data_arrival_time]]
  }
  set model ""
  if {[dict exists $arcs $port,rising_edge]} {
    set model 0.0
    foreach table [dict get $arcs $port,rising_edge] {
      set model [expr {max($model, [interpolate {*}$table $load])}]
    }
  }
  compare $port clock-to-out $model $flat
}

# Port arcs through an SRAM rest on its typical view, and on the chip
# level's derate for it.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_full_name [get_cells [$inst getName]]]
  }
}
set through 0
if {[llength $macros]} {
  set macro_inputs [get_pins -of_objects [get_cells $macros] -filter "direction == input"]
  foreach side {max min} {
    incr through [llength [find_timing_paths -from $inputs -to $macro_inputs -path_delay $side -group_path_count 1000]]
    incr through [llength [find_timing_paths -from [get_cells $macros] -to $outputs -path_delay $side -group_path_count 1000]]
  }
}
puts $report [format "port paths ending or starting at an SRAM macro: %d" $through]

puts $report [format "%d arcs compared at %s, worst difference %.1f ps, tolerance %.1f ps, %d outside" \
  $compared $corner $worst $tolerance $failures]
close $report
puts [format "model check %s: %d arcs, worst difference %.1f ps, %d outside %.1f ps" \
  $name $compared $worst $failures $tolerance]
if {$failures || !$compared} {
  exit 1
}
