# Slice finish: fill, final database, DEF, netlist and parasitics

source $::env(FLOW_SETTINGS)
set corners $timing_corners
set ::clock_tree_built 1
source flow/common.tcl
source flow/summary.tcl

set block [ord::get_db_block]
set reports $build/reports
set final $build/final
file mkdir $final
set_propagated_clock [all_clocks]

# lane regions out
# The lane regions only guided placement. Neighbouring lanes' regions overlap
# by their reach past the middle, which a fence check reads as cells in a
# foreign region, so the final database leaves them out.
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
foreach net {VDD VSS} {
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
# The platform has one set of extraction rules, which both corners read.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
foreach corner $corners {
  read_spef -corner $corner $final/$design.spef
}
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $reports/5_final_setup_paths_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 20 -digits 1 > $reports/5_final_hold_paths_$corner.txt
}
unset_case_analysis [get_ports $case_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_final_limits.txt
set_case_analysis 0 [get_ports $case_ports]
write_summary $reports/5_final_summary.txt
