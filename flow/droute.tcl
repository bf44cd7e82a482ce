set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/groute.odb
source flow/corners_late.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

file mkdir $flow_dir/reports
detailed_route -output_drc $flow_dir/reports/droute_drc.rpt -verbose 1

# fillers of each threshold flavour in use, since the placer fills each
# implant region only with its own (DPL-0050 with LVT fillers alone); decap
# cells are left out, since they can break spacing to the routed wires
set fillers {}
foreach vt [concat $::env(FLOW_VT) $::env(REPAIR_VT)] {
  set flavor [dict get {SLVT SL RVT R LVT L} $vt]
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

# the database and the DEF go out before extraction, which drops the
# router's patches
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef -corner slow $flow_dir/6_final.spef
read_spef -corner fast $flow_dir/6_final.spef
source flow/report_paths.tcl
source flow/report_stage.tcl
report_critical_paths $flow_dir/reports/droute_paths.txt 40
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 -fields {fanout cap slew} \
  -format full_clock_expanded > $flow_dir/reports/droute_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 -format full_clock_expanded \
  > $flow_dir/reports/droute_hold.txt
report_clock_figures $flow_dir/reports/droute_clock.txt

set markers 0
set handle [open $flow_dir/reports/droute_drc.rpt]
foreach line [split [read $handle] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $handle
report_stage_summary $flow_dir/reports/droute_summary.txt [list \
  "router violations: $markers" \
  [format "port registers from the mean: %.1f ps" $clock_figures(port_spread)]]
