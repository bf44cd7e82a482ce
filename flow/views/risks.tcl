source flow/views/corner.tcl

set reports $::env(VIEWS_REPORTS)
file mkdir $reports
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set result [open $::env(VIEWS_RESULT) w]
puts $result "known risks at $corner, functional mode, parasitics $::env(VIEWS_SPEF)"

proc slack_of {path_end} {
  return [format %.1f [sta::time_sta_ui [$path_end slack]]]
}

# the clock network delays of launch and capture, from a full report
proc clock_delays {file} {
  set handle [open $file]
  set delays [regexp -all -inline -line {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)} [read $handle]]
  close $handle
  return [list [lindex $delays 1] [lindex $delays 3]]
}

# root gate enable
set gate u_clock_ctrl.u_root_gate.u_icg
set enable u_clock_ctrl.enable_q_reg
report_checks -from [get_pins $enable/CLK] -to [get_pins $gate/ENA] -path_delay max -format full \
  -fields {slew cap fanout} -digits 1 > $reports/root_enable_setup.rpt
report_checks -from [get_pins $enable/CLK] -to [get_pins $gate/ENA] -path_delay min -format full \
  -fields {slew cap fanout} -digits 1 > $reports/root_enable_hold.rpt
set setup_path [lindex [find_timing_paths -from [get_pins $enable/CLK] -to [get_pins $gate/ENA] -path_delay max] 0]
if {$setup_path eq ""} {
  error "no path from $enable to $gate/ENA"
}
set setup [slack_of $setup_path]
set arrival [sta::time_sta_ui [$setup_path data_arrival_time]]
set hold_path [lindex [find_timing_paths -from [get_pins $enable/CLK] -to [get_pins $gate/ENA] -path_delay min] 0]
set hold [slack_of $hold_path]
lassign [clock_delays $reports/root_enable_setup.rpt] launch capture
puts $result ""
puts $result "root clock gate enable, $enable to $gate/ENA"
puts $result "  setup slack $setup ps, hold slack $hold ps"
puts $result "  clock at the launching register $launch ps (late), at the gate $capture ps (early)"
puts $result "  period [format %.0f [get_property [get_clocks clk_core] period]] ps, data path [format %.1f \
  [expr {$arrival - $launch}]] ps"

# Operand isolation: each lane's operand clock gate takes op_valid from the
# issue registers. The tree is traced back from the gate's enable through
# buffers and inverters to the register that drives it.
set block [ord::get_db_block]
proc driver_of {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}
proc signal_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}
proc tree_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master] && [llength [signal_inputs $inst]] == 1} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            incr loads [tree_loads [$out getNet]]
          }
        }
      } else {
        incr loads
      }
    }
  }
  return $loads
}

puts $result ""
puts $result "operand isolation enables (op_valid of each lane)"
puts $result [format "  %-6s %-40s %8s %6s %6s %10s %10s" lane "driver" buffers loads depth "slew ps" "slack ps"]
set gates {}
foreach inst [$block getInsts] {
  if {[string match *u_operand_gate.u_icg [$inst getName]]} {
    lappend gates [list [$inst getName] $inst]
  }
}
if {![llength $gates]} {
  error "no operand clock gates found"
}
foreach gate_entry [lsort -index 0 $gates] {
  lassign $gate_entry gate_inst inst
  regexp {g_lane\\?\[([0-9]+)\\?\]} $gate_inst -> lane
  set iterm [$inst findITerm ENA]
  set buffers 0
  set depth 0
  while {1} {
    set driver [driver_of $iterm]
    if {$driver eq ""} {
      error "the enable of $gate_inst has no driver"
    }
    set source [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      break
    }
    incr depth
    set iterm [lindex [signal_inputs $source] 0]
  }
  set root_net [$driver getNet]
  set buffers 0
  set pending [list $root_net]
  set slew 0.0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set slew [expr {max($slew, [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max])}]
      set load_inst [$load getInst]
      if {[regexp {^(BUF|INV|HB)} [[$load_inst getMaster] getName]]} {
        incr buffers
        foreach out [$load_inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  set path [lindex [find_timing_paths -to [get_pins $gate_inst/ENA] -path_delay max] 0]
  puts $result [format "  %-6s %-40s %8d %6d %6d %10.1f %10s" $lane "[$source getName] ([[$source getMaster] getName])" $buffers \
    [tree_loads $root_net] $depth $slew [slack_of $path]]
}

# SRAM operand buses
puts $result ""
puts $result "SRAM buses, worst setup and hold slack in ps"
puts $result [format "  %-32s %5s %10s %10s %10s %10s" macro pins "read" "to macro" "hold in" "read end"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [get_full_name [get_cells [$inst getName]]]
  set inputs [get_pins -quiet $name/* -filter "direction == input"]
  set outputs [get_pins -quiet $name/* -filter "direction == output"]
  set read_path [lindex [find_timing_paths -from [get_cells $name] -path_delay max] 0]
  set read [slack_of $read_path]
  set read_end [get_full_name [$read_path pin]]
  set write [slack_of [lindex [find_timing_paths -to $inputs -path_delay max] 0]]
  set write_hold [slack_of [lindex [find_timing_paths -to $inputs -path_delay min] 0]]
  report_checks -from [get_cells $name] -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/sram_[string map {. _ \\ {} [ {} ] {}} $name]_read.rpt
  report_checks -to $inputs -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/sram_[string map {. _ \\ {} [ {} ] {}} $name]_write.rpt
  puts $result [format "  %-32s %5d %10s %10s %10s %10s" $name [expr {[llength $inputs] + [llength $outputs]}] \
    $read $write $write_hold $read_end]
}
close $result

set handle [open $::env(VIEWS_RESULT)]
puts [read $handle]
close $handle
