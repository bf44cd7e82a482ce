set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/gplace.odb
source flow/corners_late.tcl
source $platform/setRC.tcl
read_sdc flow/constraints/func.sdc
set_dont_use [get_lib_cells $dont_use]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# fanout and slew limits of the flow's own, for every stage that buffers or
# sizes: a repair buffer of route-2 drove 87 pins of a lane's res_solver
# select at 377 ps against the Liberty's 320
set_max_fanout 32 [current_design]

# port buffers; scan_en is under case analysis, which buffer_ports skips
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_buffer

# scan_en reaches every scan flop; with its case analysis in place,
# repair_design leaves that net of some 17,000 pins unbuffered, so it is
# freed here for the repair and its setup paths are taken out, since they
# are timed at the shift period in the shift mode
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
file mkdir $flow_dir/reports
source flow/report_paths.tcl
report_critical_paths $flow_dir/reports/place_paths.txt 40
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 -fields {fanout cap slew} \
  -format full_clock_expanded > $flow_dir/reports/place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $flow_dir/reports/place_hold.txt
utl::redirectStringBegin
report_design_area
set area [string trim [utl::redirectStringEnd]]
set handle [open $flow_dir/reports/place_summary.txt w]
puts $handle [format "setup wns, slow: %.1f ps" [worst_slack -corner slow -max]]
puts $handle [format "setup tns, slow: %.1f ps" [total_negative_slack -corner slow -max]]
puts $handle [format "hold wns, fast, ideal clock: %.1f ps" [worst_slack -corner fast -min]]
puts $handle $area
close $handle
report_worst_slack -max -digits 1
report_tns -digits 1
puts $area

write_db $flow_dir/place.odb
