# Slice routing: global route, repair on its parasitics, antennas, detailed route

source $::env(FLOW_SETTINGS)
set corners $timing_corners
set ::clock_tree_built 1
source flow/common.tcl
source flow/summary.tcl

set block [ord::get_db_block]
set reports $build/reports
set_propagated_clock [all_clocks]

# global route
# Without -allow_congestion the route stops on overflow.
global_route -congestion_report_file $reports/4_route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: at global route, setup %.1f ps at SS, hold %.1f ps at FF" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

# repair on global-route parasitics
# As at the tree, the scan enable is freed while hold is repaired.
global_route -start_incremental
unset_case_analysis [get_ports $case_ports]
repair_design
set_case_analysis 0 [get_ports $case_ports]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/4_route_congestion_repaired.rpt
estimate_parasitics -global_routing

report_checks -corner ss -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $reports/4_route_global_setup_paths.txt
report_checks -corner ff -path_delay min -group_path_count 20 -digits 1 > $reports/4_route_global_hold_paths.txt
write_summary $reports/4_route_global_summary.txt

set setup [worst_slack -max -corner ss]
set hold [worst_slack -min -corner ff]
puts [format "route: repaired at global route, setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
if {$setup < -$route_setup_allowance || $hold < 0} {
  error [format "timing at global route (setup %.1f ps, hold %.1f ps) is too far off for detailed routing" $setup $hold]
}

# antennas
repair_antennas -ratio_margin $antenna_margin
check_placement

# detailed route
detailed_route -output_drc $reports/4_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/4_route_antennas.rpt]

set violations 0
if {[file exists $reports/4_route_drc.rpt]} {
  set report [open $reports/4_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "route: $violations router violations, $antennas antenna violations"

# A route that does not close is kept apart for diagnosis and goes no further.
if {$violations > 0} {
  write_db $build/4_route_unclean.odb
  error "detailed routing left $violations violations, see $reports/4_route_drc.rpt"
}
write_db $build/4_route.odb

# timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/4_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/4_route.spef
}
report_checks -corner ss -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $reports/4_route_setup_paths.txt
report_checks -corner ff -path_delay min -group_path_count 20 -digits 1 > $reports/4_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_route_limits.txt
write_summary $reports/4_route_summary.txt
set summary [open $reports/4_route_summary.txt a]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
