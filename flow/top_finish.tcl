# Top finish: fill, final database, DEF, netlist and parasitics

source $::env(FLOW_SETTINGS)
source flow/top_backend_settings.tcl
set corners $timing_corners
set ::clock_tree_built 1
source flow/common.tcl
source flow/top_modes.tcl
source flow/top_summary.tcl

set block [ord::get_db_block]
set reports $build/reports
set final $build/final
file mkdir $final
set_propagated_clock [all_clocks]

# PLL-side region out
# The region only guided placement, and a fence check would read the clock
# and repair buffers around it as foreign cells.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS VDDPLL VSSPLL} {
  check_power_grid -net $net
}

# port net names
# Port buffering leaves the old net, named like its port, on the inside of
# the buffer. A netlist written from the DEF would join the two by name, so
# such a net takes a suffix. Brackets become underscores, because a bus
# bit's name with a suffix reads back from the SPEF as a bit of no bus.
foreach bterm [$block getBTerms] {
  set inside [$block findNet [$bterm getName]]
  if {$inside ne "NULL" && $inside ne [$bterm getNet]} {
    $inside rename [string map {[ _ ] _} [$bterm getName]]_core
  }
}

# final database, DEF and netlist
# The DEF and the database are written before extraction, which drops the
# router's patches.
write_db $build/5_final.odb
write_def $final/$design.def
write_verilog -remove_cells [list $tap_master {*}$filler_cells] $final/$design.v

# parasitics and final timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  read_spef -corner $scene $final/$design.spef
}
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $reports/5_final_setup_paths_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 20 -digits 1 > $reports/5_final_hold_paths_$corner.txt
}
foreach scene {shift_ss shift_ff} {
  report_checks -scene $scene -path_delay min_max -group_path_count 10 -digits 1 > $reports/5_final_paths_$scene.txt
}
set_mode [lindex $sdc_modes 0]
unset_case_analysis [get_ports $case_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_final_limits.txt
set_case_analysis 0 [get_ports $case_ports]
write_top_summary $reports/5_final_summary.txt
