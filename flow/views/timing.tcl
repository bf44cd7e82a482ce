source flow/views/corner.tcl

set mode $::env(VIEWS_MODE)
set name ${mode}_[string tolower $corner]
set reports $::env(VIEWS_REPORTS)
file mkdir $reports
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc

# full paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${name}_hold.rpt

proc worst {paths} {
  if {![llength $paths]} {
    return ""
  }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set summary [open $::env(VIEWS_RESULT) w]
puts $summary "mode $mode, corner $corner, parasitics [expr {$::env(VIEWS_SPEF) ne {} ? $::env(VIEWS_SPEF) : {estimated}}]"
foreach side {max min} check {setup hold} {
  puts $summary [format "%-6s worst %7.1f ps, total %9.1f ps, %d failing endpoints" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}

# port budgets by interface
set budgets [dict create \
  dm_inputs {dm_valid dm_data[*] dm_cfg dm_last} \
  dm_outputs {dm_credit dm_slot_credit dm_credit_clear} \
  eq_inputs {eq_tready} \
  eq_outputs {eq_tvalid eq_tdata[*] eq_tlast eq_tuser[*]} \
  scan_inputs {scan_en scan_in[*]} \
  scan_outputs {scan_out[*]} \
  reset {rst_n}]
puts $summary "port budgets, worst slack in ps (setup / hold):"
dict for {group patterns} $budgets {
  set ports [get_ports $patterns]
  if {[string match *outputs $group]} {
    set direction -to
  } else {
    set direction -from
  }
  set setup [worst [find_timing_paths $direction $ports -path_delay max -group_path_count 1]]
  set hold [worst [find_timing_paths $direction $ports -path_delay min -group_path_count 1]]
  puts $summary [format "  %-12s %4d ports  %7s / %7s" $group [llength $ports] \
    [expr {$setup eq "" ? "none" : $setup}] [expr {$hold eq "" ? "none" : $hold}]]
}

# Port registers are the registers that the ports reach or are reached from. Their clock arrival, midway between early and late, is held
# against the mean over every register, as the port budgets count from it.
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk_core]]
set data_outputs [all_outputs]
set registers {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend registers [get_full_name [[$path_end pin] instance]]
}
foreach path_end [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1000 \
                    -unique_paths_to_endpoint] {
  lappend registers [get_full_name [[lindex [[$path_end path] pins] 0] instance]]
}
set registers [lsort -unique $registers]
set mean [mean_clock_arrival clk_core]
set period [get_property [get_clocks clk_core] period]
set spread {}
foreach register $registers {
  set clock_pin [get_pins -quiet $register/CLK]
  if {![llength $clock_pin] || [string match ICG* [get_property [get_cells $register] ref_name]]} {
    continue
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
  if {![dict exists $arrivals clk_core]} {
    continue
  }
  set arrival [sta::time_sta_ui [lindex [dict values [dict get $arrivals clk_core]] 0]]
  lappend spread [list [expr {$arrival - $mean}] $register]
}
set spread [lsort -real -index 0 $spread]
lassign [lindex $spread 0] early early_register
lassign [lindex $spread end] late late_register
set worst_skew [expr {max(abs($early), abs($late))}]
set limit [expr {0.05 * $period}]
puts $summary [format "port registers: %d, mean clock arrival %.1f ps over every register" [llength $spread] $mean]
puts $summary [format "  earliest %+.1f ps (%s), latest %+.1f ps (%s)" $early $early_register $late $late_register]
puts $summary [format "  worst %.1f ps against %.1f ps (5%% of %.0f ps): %s" $worst_skew $limit $period \
  [expr {$worst_skew <= $limit ? "met" : "missed"}]]
close $summary

set handle [open $::env(VIEWS_RESULT)]
puts [read $handle]
close $handle
