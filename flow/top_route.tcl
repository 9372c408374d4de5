# Top routing: global route, repair on its parasitics, antennas, detailed route

source $::env(FLOW_SETTINGS)
source flow/top_backend_settings.tcl
set corners $timing_corners
set ::clock_tree_built 1
source flow/common.tcl
source flow/top_modes.tcl
source flow/top_summary.tcl

set block [ord::get_db_block]
set reports $build/reports
set_propagated_clock [all_clocks]

set pll ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $pll_master} {
    set pll $inst
  }
}
set pll_nets [lsort -unique [lmap iterm [$pll getITerms] {
  if {[$iterm getNet] eq "NULL"} continue
  [$iterm getNet] getName
}]]
set dbu [$block getDbUnitsPerMicron]
set ring [expr {round($pll_ring * $dbu)}]
set pll_box [$pll getBBox]
set ring_box [list [expr {[$pll_box xMin] - $ring}] [expr {[$pll_box yMin] - $ring}] \
  [expr {[$pll_box xMax] + $ring}] [expr {[$pll_box yMax] + $ring}]]

# Nets other than the PLL's own with guides or wires inside the ring. The
# ring is blocked on every layer but for openings at the PLL's pins, and
# nothing else may pass through those. Guides cover whole routing cells, so
# they can reach into the ring where the wires do not: only wires decide.
proc ring_intruders {kind} {
  lassign $::ring_box x0 y0 x1 y1
  set found {}
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getName] in $::pll_nets} continue
    set boxes {}
    if {$kind eq "guides"} {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    } elseif {[$net getWire] ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      $shapes begin [$net getWire]
      while {[$shapes next $shape]} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

# global route
# Without -allow_congestion the route stops on overflow.
global_route -congestion_report_file $reports/4_route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: at global route, setup %.1f ps at SS, hold %.1f ps at FF" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

# repair on global-route parasitics
# Both modes, as at the tree.
global_route -start_incremental
repair_design_with_case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/4_route_congestion_repaired.rpt
estimate_parasitics -global_routing

report_checks -corner ss -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $reports/4_route_global_setup_paths.txt
report_checks -corner ff -path_delay min -group_path_count 20 -digits 1 > $reports/4_route_global_hold_paths.txt
write_top_summary $reports/4_route_global_summary.txt

set intruders [ring_intruders guides]
puts "route: [llength $intruders] foreign nets with guides in the PLL ring: [lrange $intruders 0 9]"

set setup [worst_slack -max -scene ss]
set hold [tcl::mathfunc::min {*}[lmap scene {ss ff shift_ss shift_ff} { worst_slack -min -scene $scene }]]
puts [format "route: repaired at global route, setup %.1f ps at SS, hold %.1f ps in both modes" $setup $hold]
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
set intruders [ring_intruders wires]
puts "route: $violations router violations, $antennas antenna violations,\
  [llength $intruders] foreign nets in the PLL ring"

# A route that does not close is kept apart for diagnosis and goes no further.
if {$violations > 0 || [llength $intruders] > 0} {
  write_db $build/4_route_unclean.odb
  error "detailed routing left $violations violations and [llength $intruders] nets in the PLL ring"
}
write_db $build/4_route.odb

# timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/4_route.spef
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  read_spef -corner $scene $build/4_route.spef
}
report_checks -corner ss -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $reports/4_route_setup_paths.txt
report_checks -corner ff -path_delay min -group_path_count 20 -digits 1 > $reports/4_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_route_limits.txt
write_top_summary $reports/4_route_summary.txt
set summary [open $reports/4_route_summary.txt a]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
