# Slice clock tree, then setup and hold repair at both corners

source $::env(FLOW_SETTINGS)
set corners $timing_corners
source flow/common.tcl
source flow/summary.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

# register files off the clock
# The tree builder would give the register files a tree of their own, clocked
# well ahead of the flip-flops that write them, and every macro input would
# then need hold buffers. They are taken off the net here and hung on the
# register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin is not connected"
    }
    lappend macro_pins [list $inst $pin [[$net getFirstOutput] getInst]]
    $iterm disconnect
  }
}
set gates [lsort -unique [lmap entry $macro_pins { [lindex $entry 2] getName }]]
if {[llength $gates] != 1} {
  error "register files are clocked from [llength $gates] drivers: $gates"
}
set root_gate [$block findInst [lindex $gates 0]]
puts "cts: [llength $macro_pins] register file clock pins taken off [$root_gate getName]"

# tree
# Clock wires are estimated as the M5 they are routed on, about a third of the
# platform's default resistance.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -no_inverters

# register files back on the tree
# Each register file gets a buffer of its own beside its clock pins, fed at
# first from the net above the leaf buffer nearest it. Those leaves lie among
# the spine-end and middle-band flip-flops, up to 60 um from the banks, so the
# long branch makes the register files late, and each of their inputs would
# need some 30 ps of hold buffers. A buffer whose register file comes more than
# a set tolerance after the flip-flops' mean arrival at SS is moved up the
# tree a stage at a time. It stops short of the levels next to the root gate,
# whose nets span the slice and would carry the long branches to every leaf.
set leaves {}
set root_net [[$root_gate findITerm GCLK] getNet]
set depths [dict create [$root_net getName] 0]
set queue [list $root_net]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set next [[$inst findITerm Y] getNet]
      dict set depths [$next getName] [expr {[dict get $depths [$net getName]] + 1}]
      lappend queue $next
    } elseif {![string match $clock_gate_pattern $master]} {
      incr sinks
    }
  }
  set driver [[$net getFirstOutput] getInst]
  if {$sinks > 0 && $driver ne $root_gate} {
    lappend leaves $driver
  }
}
if {[llength $leaves] == 0} {
  error "the tree under [$root_gate getName] has no leaf buffer"
}

set macros [lsort -unique [lmap entry $macro_pins { lindex $entry 0 }]]
set macro_buffers {}
set reach [expr {round(2 * $macro_halo_x * $dbu)}]
foreach macro $macros {
  set box [[$macro findITerm [lindex $macro_clock_pins 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set name "clkbuf_macro_[llength $macro_buffers]"
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] $name]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $macro_clock_pins {
    [$macro findITerm $pin] connect $net
  }

  # A bank's clock pins face its lane's channel, whose rows belong to the
  # lane's region, so the buffer joins that region to be placed beside them.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
        set x [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set y [expr {min(max($y, [$box yMin]), [$box yMax])}]
        [lindex [$region getGroups] 0] addInst $buffer
      }
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $buffer $macro]
}

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# The flip-flops' mean arrival is taken from every 50th flip-flop.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set registers [lmap pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [$pin instance] ref_name] in [list $bank_master $state_master]} continue
  set pin
}]
set total 0.0
set count 0
for {set index 0} {$index < [llength $registers]} {incr index 50} {
  set total [expr {$total + [clock_arrival [lindex $registers $index] ss]}]
  incr count
}
set target [expr {$total / $count}]
puts [format "cts: flip-flops at %.1f ps on average at SS" $target]

set moved 1
while {$moved > 0} {
  set moved 0
  foreach entry $macro_buffers {
    lassign $entry buffer macro
    set arrival [clock_arrival [get_pins [$macro getName]/[lindex $macro_clock_pins 0]] ss]
    set driver [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    if {$arrival < $target + $macro_clock_tolerance || $driver eq $root_gate} continue
    set parent [[$driver findITerm A] getNet]
    if {[dict get $depths [$parent getName]] < $macro_clock_min_depth} continue
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent
    incr moved
  }
  if {$moved > 0} {
    estimate_parasitics -placement
  }
}
foreach entry $macro_buffers {
  lassign $entry buffer macro
  set arrival [clock_arrival [get_pins [$macro getName]/[lindex $macro_clock_pins 0]] ss]
  set source [[$buffer findITerm A] getNet]
  puts [format "cts: %s at %.1f ps on %s, fed from %s at depth %d" [$macro getName] $arrival [$buffer getName] \
    [$source getName] [dict get $depths [$source getName]]]
}
global_connect
detailed_placement

# constraints again, with port budgets from the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
# The held ports are freed for the design repair, because the scan enable's
# tree moves with every later stage. The scan enable is freed again while
# hold is repaired, so that the shift paths between neighbouring flip-flops
# of a chain get their hold buffers too.
unset_case_analysis [get_ports $case_ports]
repair_design
set_case_analysis 0 [get_ports $case_ports]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
global_connect
estimate_parasitics -placement

# checks
check_placement -verbose
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
}
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops -verbose > $reports/3_cts_setup.txt
if {[file size $reports/3_cts_setup.txt] > 0} {
  error "constraints leave gaps, see $reports/3_cts_setup.txt"
}

write_db $build/3_cts.odb

# reports
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $reports/3_cts_setup_paths_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 20 -digits 1 > $reports/3_cts_hold_paths_$corner.txt
}
write_summary $reports/3_cts_summary.txt
