source flow/views/corner.tcl

# Each SRAM's read and write timing at one corner, functional mode: the
# worst setup and hold slack of the paths that leave the macro (read) and
# of those that enter it (write), with the endpoint of the worst read hold.
# The SRAMs have only a typical view, so every figure here is an estimate.
set reports $::env(VIEWS_REPORTS)
file mkdir $reports
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set name [string tolower $corner]
set result [open $::env(VIEWS_RESULT) w]
puts $result "SRAM read and write slack at $corner in ps, functional mode, parasitics $::env(VIEWS_SPEF)"
puts $result "(estimates: the SRAM views are typical only)"
puts $result [format "  %-32s %10s %10s %10s %10s  %s" macro "read su" "read hold" "write su" "write hold" "worst read hold end"]

proc slack_of {path_end what} {
  if {$path_end eq ""} {
    error "no $what path"
  }
  return [format %.1f [sta::time_sta_ui [$path_end slack]]]
}

set block [ord::get_db_block]
set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set macro [get_full_name [get_cells [$inst getName]]]
  set inputs [get_pins -quiet $macro/* -filter "direction == input"]
  # each path is read at once: a later search frees the earlier path ends
  set read_setup [slack_of [lindex [find_timing_paths -from [get_cells $macro] -path_delay max] 0] "$macro read setup"]
  set path [lindex [find_timing_paths -from [get_cells $macro] -path_delay min] 0]
  set read_hold [slack_of $path "$macro read hold"]
  set read_hold_end [get_full_name [$path pin]]
  set write_setup [slack_of [lindex [find_timing_paths -to $inputs -path_delay max] 0] "$macro write setup"]
  set write_hold [slack_of [lindex [find_timing_paths -to $inputs -path_delay min] 0] "$macro write hold"]
  set line [format "  %-32s %10s %10s %10s %10s  %s" $macro $read_setup $read_hold $write_setup $write_hold $read_hold_end]
  puts $result $line
  report_checks -from [get_cells $macro] -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/sram_${name}_[string map {. _ \\ {} [ {} ] {}} $macro]_read_hold.rpt
}
if {$macros != 6} {
  error "$macros macros found, 6 expected"
}
close $result

set handle [open $::env(VIEWS_RESULT)]
puts [read $handle]
close $handle
