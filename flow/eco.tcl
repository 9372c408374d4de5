# Slice ECO: repair on extracted parasitics at both corners, incremental routing

source $::env(FLOW_SETTINGS)
set corners $timing_corners
set ::clock_tree_built 1
source flow/common.tcl
source flow/summary.tcl
source flow/eco_common.tcl

set block [ord::get_db_block]
set reports $build/reports
set start [clock seconds]
set_propagated_clock [all_clocks]

# parasitics of the routed database
read_extracted $build/4_eco_input.spef
set before [eco_figures $scan_enable_port]
set snapshot [eco_snapshot]
set electrical_misses [eco_misses $before *_violations]
set setup_misses [eco_misses $before setup_worst_slack_*]
set hold_misses [eco_misses $before hold_worst_slack_*]
puts "eco: misses on extracted parasitics: $electrical_misses limits, $setup_misses setup, $hold_misses hold"

# repair
# Only what misses is repaired. Run on a design that meets every check, the
# hold repair would still pad over a thousand endpoints that meet it by less
# than the margin, and the route stage has already judged those. The held
# ports are freed for the design repair and the scan enable for hold, as at
# global route.
global_route -start_incremental
if {$electrical_misses > 0} {
  unset_case_analysis [get_ports $case_ports]
  repair_design
  set_case_analysis 0 [get_ports $case_ports]
}
if {$setup_misses > 0} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold_misses > 0} {
  unset_case_analysis [get_ports $scan_enable_port]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports $scan_enable_port]
}

# new and resized cells legalized around the rest
set locked [eco_lock $snapshot]
detailed_placement
eco_unlock $locked
global_connect
check_placement -verbose

# incremental route of the changed nets
set changes [eco_changes $snapshot]
eco_unroute [dict get $changes nets]
global_route -end_incremental -congestion_report_file $reports/4_eco_congestion.rpt
dict set changes violations 0
if {[llength [dict get $changes nets]] > 0} {
  file delete $reports/4_eco_drc.rpt
  dict lappend changes nets {*}[eco_detailed_route $reports/4_eco_drc.rpt]
  dict set changes violations [router_violations $reports/4_eco_drc.rpt]
}
puts [format "eco: %d cells added, %d resized, %d removed, %d nets rerouted, %d router violations" \
  [llength [dict get $changes added]] [llength [dict get $changes resized]] [llength [dict get $changes removed]] \
  [llength [dict get $changes nets]] [dict get $changes violations]]
if {[dict get $changes violations] > 0} {
  write_db $build/4_eco_unclean.odb
  error "the ECO route left [dict get $changes violations] violations, see $reports/4_eco_drc.rpt"
}

# The database is written before extraction, which drops the router's patches.
write_db $build/4_eco.odb

# figures after
if {[llength [dict get $changes nets]] > 0 || [llength [dict get $changes removed]] > 0} {
  read_extracted $build/4_eco_output.spef
}
set after [eco_figures $scan_enable_port]
write_eco_report $reports/4_eco.txt $changes $before $after [expr {[clock seconds] - $start}]
report_checks -corner ss -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $reports/4_eco_setup_paths.txt
report_checks -corner ff -path_delay min -group_path_count 20 -digits 1 > $reports/4_eco_hold_paths.txt
write_summary $reports/4_eco_summary.txt
