# Top clock tree: trunk to the row taps, trees below them, then setup and hold repair at both corners

source $::env(FLOW_SETTINGS)
source flow/top_backend_settings.tcl
set corners $timing_corners
source flow/common.tcl
source flow/top_modes.tcl
source flow/top_summary.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {(\d+)$} [$inst getName] -> index
    dict set slices $index $inst
  }
}

proc clock_buffer {name master location input} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[lmap value $location { expr {round($value * $::dbu)} }]
  $buffer setPlacementStatus PLACED
  return $net
}

# taps
# Row r holds slices 2r (west) and 2r+1 (east); the tap stands between their
# clock pins.
set root_net [[[$block findInst $core_clock_mux] findITerm Y] getNet]
set taps {}
for {set row 0} {$row < $slice_rows} {incr row} {
  set west [[[dict get $slices [expr {2 * $row}]] findITerm $slice_clock_pin] getBBox]
  set east [[[dict get $slices [expr {2 * $row + 1}]] findITerm $slice_clock_pin] getBBox]
  set x [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
  set y [expr {([$west yMin] + [$west yMax]) / 2.0 / $dbu}]
  lappend taps [list $x $y]
}

# trunk
# Level lengths are equal to every tap, so the taps are matched by
# construction and no tree builder touches these nets.
lassign [lindex $taps 0] spine_x
set tap_ys [lmap tap $taps { lindex $tap 1 }]
set middle_y [expr {([lindex $tap_ys 0] + [lindex $tap_ys end]) / 2}]
set south_y [expr {([lindex $tap_ys 0] + [lindex $tap_ys 1]) / 2}]
set north_y [expr {([lindex $tap_ys 2] + [lindex $tap_ys 3]) / 2}]
lassign [[$block findInst $core_clock_mux] getLocation] root_x root_y
set repeater_y [expr {($root_y / double($dbu) + $middle_y) / 2}]

set forward_port [$block findBTerm $core_clock_port]
set forward_buffer [[[$forward_port getNet] getFirstOutput] getInst]
if {[[$forward_buffer findITerm A] getNet] ne $root_net} {
  error "$core_clock_port is not fed by one buffer on the core root"
}
set root_sinks [lmap iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq $forward_buffer} continue
  set iterm
}]
set repeater_net [clock_buffer clock_trunk_repeater $trunk_buffer [list $spine_x $repeater_y] $root_net]
foreach iterm $root_sinks {
  $iterm disconnect
}
set middle_net [clock_buffer clock_trunk_middle $trunk_buffer [list $spine_x $middle_y] $repeater_net]
set south_net [clock_buffer clock_trunk_south $trunk_buffer [list $spine_x $south_y] $middle_net]
set north_net [clock_buffer clock_trunk_north $trunk_buffer [list $spine_x $north_y] $middle_net]

set tap_nets {}
set register_nets {}
set gate_nets {}
for {set row 0} {$row < $slice_rows} {incr row} {
  set branch [expr {$row < $slice_rows / 2 ? $south_net : $north_net}]
  set tap_net [clock_buffer clock_tap_$row $trunk_buffer [lindex $taps $row] $branch]
  lappend tap_nets $tap_net
  lappend register_nets [clock_buffer clock_registers_$row $trunk_buffer [lindex $taps $row] $tap_net]
  lappend gate_nets [clock_buffer clock_gates_$row $trunk_buffer [lindex $taps $row] $tap_net]
}

proc nearest_row {inst} {
  set y [expr {[lindex [$inst getLocation] 1] / double($::dbu)}]
  set nearest 0
  for {set row 1} {$row < $::slice_rows} {incr row} {
    if {abs($y - [lindex $::tap_ys $row]) < abs($y - [lindex $::tap_ys $nearest])} {
      set nearest $row
    }
  }
  return $nearest
}

# sinks to their rows
# Slices hang on their tap directly. Clock gates join the gate net and
# registers the register net of the nearest tap, counted along the spine.
set counts {}
foreach iterm $root_sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {(\d+)$} [$inst getName] -> index
    $iterm connect [lindex $tap_nets [expr {$index / 2}]]
    continue
  }
  set nearest [nearest_row $inst]
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    $iterm connect [lindex $gate_nets $nearest]
  } else {
    $iterm connect [lindex $register_nets $nearest]
  }
  dict incr counts $nearest
}
dict for {row count} [lsort -stride 2 -integer $counts] {
  puts "cts: row $row tap drives $count sinks besides its slices"
}

# forwarded core clock
# The buffer on the root stands beside the mux, and repeaters carry its
# output straight down to the clk_core pin. None of these cells or nets is
# in the tree builder's list, and dont_touch keeps the repairs off them.
set port_box [[lindex [$forward_port getBPins] 0] getBBox]
set forward_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set top_y [expr {$root_y / double($dbu)}]
set bottom_y [tcl::mathfunc::min {*}[lmap row [$block getRows] { expr {[[$row getBBox] yMin] / double($dbu)} }]]
$forward_buffer setLocation $root_x $root_y
$forward_buffer setPlacementStatus PLACED
set feed [$forward_port getNet]
set forward_cells [list $forward_buffer]
set forward_nets [list $feed]
$forward_port disconnect
set repeaters [expr {int(ceil(($top_y - $bottom_y) / $core_port_step))}]
for {set stage 1} {$stage <= $repeaters} {incr stage} {
  set y [expr {$top_y - $stage * ($top_y - $bottom_y) / $repeaters}]
  set feed [clock_buffer clock_core_port_$stage $trunk_buffer [list $forward_x $y] $feed]
  lappend forward_cells [$block findInst clock_core_port_$stage]
  lappend forward_nets $feed
}
$forward_port connect $feed
foreach object [concat $forward_cells $forward_nets] {
  $object setDoNotTouch 1
}
puts [format "cts: %s fed by %s and %d repeaters from %.1f to %.1f um at x %.1f um" $core_clock_port \
  [$forward_buffer getName] $repeaters $top_y $bottom_y $forward_x]
detailed_placement

# trees below the taps
# Trees are built on the nets behind the top's clock gates, on the AXI clock,
# and on each row's register and gate nets. The builder balances each net
# alone, so registers behind a gate come out up to 130 ps after the plain
# ones until they are padded below.
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || $net eq [[[$block findInst $core_clock_mux] findITerm B1] getNet]} continue
  lappend tree_nets [$net getName]
}
set axil_root [[[$block findInst $axil_clock_mux] findITerm Y] getNet]
lappend tree_nets [$axil_root getName]
lappend tree_nets {*}[lmap net [concat $register_nets $gate_nets] { $net getName }]
puts "cts: trees on [llength $tree_nets] nets"

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -no_inverters -clk_nets $tree_nets
detailed_placement

# forwarded AXI clock
# The clk_axil port would leave from the root of the AXI tree, over 100 ps
# ahead of the registers that take the AXI inputs, and every input would
# need that much hold delay. The port is fed instead by a buffer on the leaf
# net nearest to it, so the interface sees the registers' own clock.
set axil_root [[[$block findInst $axil_clock_mux] findITerm Y] getNet]
set port [$block findBTerm $axil_clock_port]
set port_box [lindex [$port getBPins] 0]
set port_box [[lindex [$port_box getBoxes] 0] getBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set queue [list $axil_root]
set leaf ""
set best 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend queue [[[$iterm getInst] findITerm Y] getNet]
    } else {
      incr registers
    }
  }
  if {$registers == 0 || $net eq $axil_root} continue
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$leaf eq "" || $distance < $best} {
    set leaf $net
    set best $distance
  }
}
if {$leaf eq ""} {
  error "the AXI clock tree has no leaf net"
}
lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
$port disconnect
$port connect [clock_buffer clock_axil_port $trunk_buffer [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $leaf]
puts [format "cts: %s fed from %s, %.1f um from the port" $axil_clock_port [$leaf getName] [expr {$best / double($dbu)}]]

# padding
# Every group of registers, those behind one clock gate or a row's plain
# ones, is delayed by buffers ahead of its entry pin until its mean arrival
# at SS comes within the tolerance of the row's slice port registers. A
# group's own tree does not change, so only its entry is timed again.
proc tree_registers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
dict for {pin time} [dict get [::clock_arrival::sinks core_clk] ss] {
  dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $time
}

set groups {}
for {set row 0} {$row < $slice_rows} {incr row} {
  lappend groups [list $row [$block findInst clock_registers_$row] A]
}
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm GCLK] getNet] eq [[[$block findInst $core_clock_mux] findITerm B1] getNet]} continue
  lappend groups [list [nearest_row $inst] $inst CLK]
}

set padded 0
foreach group $groups {
  lassign $group row entry entry_pin
  if {$entry_pin eq "A"} {
    set registers [tree_registers [[$entry findITerm Y] getNet]]
  } else {
    set registers [tree_registers [[$entry findITerm GCLK] getNet]]
  }
  set times {}
  foreach name $registers {
    if {[dict exists $arrivals $name]} {
      lappend times [dict get $arrivals $name]
    }
  }
  if {[llength $times] == 0} continue
  set pin_name "[$entry getName]/$entry_pin"
  set below [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [clock_pin_arrival [get_pins $pin_name] ss]}]
  set slice_pin [get_pins [[dict get $slices [expr {2 * $row}]] getName]/$slice_clock_pin]
  set pads 0
  while {1} {
    set target [expr {[clock_pin_arrival $slice_pin ss] + [dict get $slice_insertion ss]}]
    set mean [expr {[clock_pin_arrival [get_pins $pin_name] ss] + $below}]
    if {$mean > $target - $pad_tolerance || $pads >= $pad_limit} break
    set input [$entry findITerm $entry_pin]
    set feed [$input getNet]
    $input disconnect
    lassign [$entry getLocation] x y
    set net [clock_buffer clock_pad_${padded} $pad_buffer [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $feed]
    $input connect $net
    incr pads
    incr padded
    estimate_parasitics -placement
  }
  puts [format "cts: %s in row %d, %d registers at %.1f ps against %.1f ps at SS, %d pad buffers" \
    [$entry getName] $row [llength $times] $mean $target $pads]
}
puts "cts: $padded pad buffers in all"
detailed_placement

# constraints again, with port budgets from the tree
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_top_summary $reports/3_cts_tree_summary.txt
report_checks -corner ss -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $reports/3_cts_tree_setup_paths.txt
report_checks -corner ff -path_delay min -group_path_count 10 -digits 1 > $reports/3_cts_tree_hold_paths.txt

# repair at both corners
# Every port gets a buffer of its own. Hold is repaired in both modes, so
# shift paths get their hold buffers from the shift clocking.
buffer_ports -inputs -outputs

# Port nets are held from here on. A setup repair at global route once took
# out the buffer under app_valid and left a gate on the port, which the
# sign-off port check fails.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
repair_design_with_case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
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
set load [pll_clock_load]
if {$load > $pll_clock_load_limit} {
  error [format "the PLL clock output carries %.2f fF, over its %.1f fF" $load $pll_clock_load_limit]
}

write_db $build/3_cts.odb

# reports
report_checks -corner ss -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
  > $reports/3_cts_setup_paths.txt
report_checks -corner ff -path_delay min -group_path_count 20 -digits 1 > $reports/3_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_cts_electrical.txt
write_top_summary $reports/3_cts_summary.txt
