# Metal-only ECO on the routed slice of release 1.2: a write of MALFORMED
# clears the malformed-input count

source $::env(FLOW_SETTINGS)
set corners $timing_corners
set ::clock_tree_built 1
source flow/common.tcl
source flow/summary.tcl
source flow/eco_common.tcl
source eco/malformed_clear/slice_logic.tcl
source $::env(ECO_PNR_PROCS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_BUILD)
set reports $out/reports
file mkdir $reports $out/final
set start [clock seconds]
set_propagated_clock [all_clocks]

# timing before, on the release's parasitics
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set before [eco_figures $scan_enable_port]
set snapshot [eco_snapshot]

# registers of the change, found by their RTL names (escapes left out)
proc registers {pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    expr {[string match $pattern $name] && [[$inst getMaster] isSequential] ? $inst : [continue]}
  }]
  if {[llength $found] == 0} {
    error "no register matches $pattern"
  }
  return $found
}

proc inverted_output {flop} {
  set iterm [$flop findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$flop getName] has no inverted output in use"
  }
  return [$iterm getNet]
}

set count_flops [registers {u_config_unit.malformed_count\[*\]*}]
if {[llength $count_flops] != 16} {
  error "expected 16 count registers, found [llength $count_flops]"
}

# Worst slack into the count's D pins at one corner, from the timing report
proc count_slack {flops corner kind path} {
  set pins [get_pins [lmap flop $flops { string cat [$flop getName] /D }]]
  report_checks -to $pins -corner $corner -path_delay $kind -digits 1 > $path
  set report [open $path]
  set text [read $report]
  close $report
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "no slack in $path"
  }
  return $slack
}

set count_before {}
foreach corner $corners {
  dict set count_before setup_$corner [count_slack $count_flops $corner max $reports/eco_count_setup_${corner}_before.txt]
  dict set count_before hold_$corner [count_slack $count_flops $corner min $reports/eco_count_hold_${corner}_before.txt]
}
set valid_n [inverted_output [registers {u_ports.cfg_valid_q*}]]
set write_n [inverted_output [registers {u_ports.cfg_write_q*}]]
set slice_reg_n [inverted_output [registers {u_ports.cfg_slice_reg_q*}]]

# where the reset enters each count bit
set asserted [reset_network u_reset_copy.u_bypass]
set reset_pins {}
foreach flop $count_flops {
  foreach pin [reset_pins $flop $asserted] {
    lassign $pin iterm value
    lappend reset_pins [list $iterm $value [[$iterm getNet] getName]]
    puts [format "eco: %s resets at %s/%s on %s (asserted at %d)" [$flop getName] [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [[$iterm getNet] getName] $value]
  }
}

set need_low [llength [lsearch -all -index 1 $reset_pins 0]]

# The spare group is the one with the least wire to what it joins: the three
# request registers, the middle of the count (twice, for the two reset nets)
# and the nearest pin of an active-low reset net, which the NAND that joins
# reset and clear takes.
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set request_places [lmap net [list $valid_n $write_n $slice_reg_n] { [[driver_iterm $net] getInst] getLocation }]
set xs [lmap flop $count_flops { lindex [$flop getLocation] 0 }]
set ys [lmap flop $count_flops { lindex [$flop getLocation] 1 }]
set count_middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set reset_taps {}
dict for {name value} $asserted {
  if {$value != 0} continue
  foreach iterm [[$block findNet $name] getITerms] {
    lappend reset_taps [list $name [[$iterm getInst] getLocation]]
  }
}

set needs [dict create NOR2x1_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R [expr {$need_low > 0 ? 2 : 1}]]
set best ""
dict for {group entry} [free_spare_groups] {
  if {![spare_group_has $entry $needs]} continue
  set place [dict get $entry place]
  set nearest ""
  foreach tap $reset_taps {
    set tap_distance [distance $place [lindex $tap 1]]
    if {$nearest eq "" || $tap_distance < [lindex $nearest 1]} {
      set nearest [list [lindex $tap 0] $tap_distance]
    }
  }
  set cost [expr {2 * [distance $place $count_middle] + [lindex $nearest 1]}]
  foreach request $request_places {
    set cost [expr {$cost + [distance $place $request]}]
  }
  if {$best eq "" || $cost < [lindex $best 1]} {
    set best [list $group $cost [lindex $nearest 0] $entry]
  }
}
if {$best eq ""} {
  error "no free spare group with $needs"
}
lassign $best group cost reset_n_name entry
set reset_n [$block findNet $reset_n_name]
set cells {}
foreach inst [dict get $entry cells] {
  dict lappend cells [[$inst getMaster] getName] $inst
}
lassign [dict get $cells NOR2x1_ASAP7_75t_R] nor
lassign [dict get $cells NAND2x1_ASAP7_75t_R] nand_clear nand_reset
lassign [dict get $cells INVx2_ASAP7_75t_R] inv_slice inv_reset
lassign [dict get $entry place] group_x group_y
puts [format "eco: spare group %s at %.3f %.3f, %.1f um of estimated wire, reset taken from %s" $group \
  [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}] [expr {$cost / double($dbu)}] $reset_n_name]

# The routing session opens before the edits, so that the router follows
# them: it trims the wires of the pins that leave a net and adds a branch for
# each pin that joins one, and keeps every other wire.
puts "eco: routing session opened: [eco_follow_edits]"

# the clear: valid, write and the slice register flag of the request
set tie [dict get $entry tie]
set valid_write [wire_spare $nor [list $valid_n $write_n] u_config_unit.count_clear_request]
set slice_reg [wire_spare $inv_slice [list $slice_reg_n] u_config_unit.count_clear_slice_reg]
set clear_n [wire_spare $nand_clear [list $valid_write $slice_reg] u_config_unit.count_clear_n]
set count_reset [wire_spare $nand_reset [list $reset_n $clear_n] u_config_unit.count_reset]
set count_reset_n ""
if {$need_low > 0} {
  set count_reset_n [wire_spare $inv_reset [list $count_reset] u_config_unit.count_reset_n]
}
$tie setDoNotTouch 1

# the count's reset pins move to the new nets
foreach entry $reset_pins {
  lassign $entry iterm value
  $iterm disconnect
  $iterm connect [expr {$value ? $count_reset : $count_reset_n}]
}

# route
# The new nets are local and run on M2 and M3. Nets that existed keep their
# layers, since a layer range of their own would route them anew.
set changes [eco_changes $snapshot]
foreach kind {added removed resized moved} {
  if {[llength [dict get $changes $kind]] > 0} {
    error "cells $kind by the ECO: [dict get $changes $kind]"
  }
}
set eco_layers M2-M3
set new_nets [lmap name [dict get $changes nets] { expr {[dict exists [lindex $snapshot 1] $name] ? [continue] : $name} }]
foreach name $new_nets {
  eco_net_layers [get_nets $name] $eco_layers
}
puts "eco: global route of the edits: [eco_follow_edits]"
global_route -end_incremental
file delete $reports/eco_drc.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
dict set changes violations [router_violations $reports/eco_drc.rpt]
set wiring_faults [eco_wiring_faults]
if {[dict get $changes violations] > 0 || $wiring_faults > 0} {
  write_db $out/eco_unclean.odb
  error "the ECO route left [dict get $changes violations] violations and $wiring_faults wiring faults"
}

# final database, DEF and netlist, before extraction, which drops the
# router's patches
write_db $out/5_final.odb
write_def $out/final/$design.def
write_verilog -remove_cells [list $tap_master {*}$filler_cells] $out/final/$design.v

# parasitics and timing after
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final/$design.spef
foreach corner $corners {
  read_spef -corner $corner $out/final/$design.spef
}
set after [eco_figures $scan_enable_port]
set count_after {}
foreach corner $corners {
  dict set count_after setup_$corner [count_slack $count_flops $corner max $reports/eco_count_setup_${corner}_after.txt]
  dict set count_after hold_$corner [count_slack $count_flops $corner min $reports/eco_count_hold_${corner}_after.txt]
}

# the new path alone: request registers through the spare gates into the count
set clear_slack {}
foreach corner $corners {
  foreach {kind name} {max setup min hold} {
    set path $reports/eco_clear_${name}_${corner}.txt
    report_checks -through [get_nets [$count_reset getName]] -corner $corner -path_delay $kind -digits 1 > $path
    set text [read [set handle [open $path]]]
    close $handle
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      error "no slack in $path"
    }
    dict set clear_slack ${name}_$corner $slack
  }
}

# record: the spare cells taken, the pins moved, then the figures
set report [open $reports/eco.txt w]
puts $report [format "spare_group %s %.3f %.3f estimated_wire_um %.1f" $group [expr {$group_x / double($dbu)}] \
  [expr {$group_y / double($dbu)}] [expr {$cost / double($dbu)}]]
foreach inst [list $nor $inv_slice $nand_clear $nand_reset {*}[expr {$need_low > 0 ? [list $inv_reset] : {}}]] {
  set pins [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND} ? [continue] :
      "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}
  }]
  puts $report "spare_cell [$inst getName] [[$inst getMaster] getName] $pins"
}
puts $report "reset_tap $reset_n_name"
foreach entry $reset_pins {
  lassign $entry iterm value name
  puts $report "moved_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $name to [expr {$value ? [$count_reset getName] : [$count_reset_n getName]}]"
}
foreach kind {added removed resized moved} {
  puts $report [format "cells_%s %d" $kind [llength [dict get $changes $kind]]]
}
puts $report "nets_with_new_pins [llength [dict get $changes nets]] [dict get $changes nets]"
puts $report "router_violations [dict get $changes violations]"
puts $report "wiring_faults $wiring_faults"
puts $report [format "%-36s %10s %10s" figure before after]
dict for {name value} $before {
  puts $report [format "%-36s %10s %10s" $name $value [dict get $after $name]]
}
dict for {name value} $count_before {
  puts $report [format "%-36s %10s %10s" count_${name}_ps $value [dict get $count_after $name]]
}
dict for {name value} $clear_slack {
  puts $report [format "%-36s %10s %10s" clear_path_${name}_ps - $value]
}
close $report
write_summary $reports/eco_summary.txt
