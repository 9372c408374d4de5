# Top ECO: repair on extracted parasitics in both modes at both corners, incremental routing

source $::env(FLOW_SETTINGS)
source flow/top_backend_settings.tcl
set corners $timing_corners
set ::clock_tree_built 1
source flow/common.tcl
source flow/top_modes.tcl
source flow/top_summary.tcl
source flow/eco_common.tcl

set block [ord::get_db_block]
set reports $build/reports
set start [clock seconds]
set_propagated_clock [all_clocks]

# parasitics of the routed database
read_extracted $build/4_eco_input.spef
set before [eco_figures]
set snapshot [eco_snapshot]
set electrical_misses [eco_misses $before *_violations]
set setup_misses [eco_misses $before setup_worst_slack_*]
set hold_misses [eco_misses $before hold_worst_slack_*]
puts "eco: misses on extracted parasitics: $electrical_misses limits, $setup_misses setup, $hold_misses hold"

# repair of what misses alone, as at global route
global_route -start_incremental
if {$electrical_misses > 0} {
  repair_design_with_case_ports -slew_margin $slew_margin
}
if {$setup_misses > 0} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold_misses > 0} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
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

# No rerouted net may pass through the PLL ring, which is blocked on every
# layer but at the PLL's own pin openings.
set pll [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $pll_master} continue
  set inst
}] 0]
set ring [expr {round($pll_ring * [$block getDbUnitsPerMicron])}]
set pll_box [$pll getBBox]
lassign [list [expr {[$pll_box xMin] - $ring}] [expr {[$pll_box yMin] - $ring}] \
  [expr {[$pll_box xMax] + $ring}] [expr {[$pll_box yMax] + $ring}]] x0 y0 x1 y1
set intruders {}
set shape [odb::dbShape]
foreach name [dict get $changes nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
      lappend intruders $name
      break
    }
  }
}

if {[dict get $changes violations] > 0 || [llength $intruders] > 0} {
  write_db $build/4_eco_unclean.odb
  error "the ECO route left [dict get $changes violations] violations and [llength $intruders] nets in the PLL ring"
}

# The database is written before extraction, which drops the router's patches.
write_db $build/4_eco.odb

# figures after
if {[llength [dict get $changes nets]] > 0 || [llength [dict get $changes removed]] > 0} {
  read_extracted $build/4_eco_output.spef
}
set after [eco_figures]
write_eco_report $reports/4_eco.txt $changes $before $after [expr {[clock seconds] - $start}]
report_checks -corner ss -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $reports/4_eco_setup_paths.txt
report_checks -corner ff -path_delay min -group_path_count 20 -digits 1 > $reports/4_eco_hold_paths.txt
write_top_summary $reports/4_eco_summary.txt
