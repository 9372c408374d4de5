# Slice placement: scan swap, global placement, chains, repair and legal placement

source $::env(FLOW_SETTINGS)
source flow/common.tcl
source flow/scan.tcl
source flow/spares.tcl

set block [ord::get_db_block]
set reports $build/reports

# scan flip-flops in, before the lane registers are gathered
scan_swap

# lane registers in their channels
# Each lane's registers are held to the channel between its two banks, down
# to a little past the middle of the slice. Their logic follows them.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set reach [expr {round($lane_reach * $dbu)}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master && [regexp $bank_index_regexp [$inst getName] -> index]} {
    dict set banks $index [$inst getBBox]
  }
}
set groups {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set west [dict get $banks $lane]
  set east [dict get $banks [expr {$lane + $lanes}]]
  set x1 [expr {[$west xMax] + round($macro_halo_x * $dbu)}]
  set x2 [expr {[$east xMin] - round($macro_halo_x * $dbu)}]
  if {[$west yMin] > $middle} {
    set box [list $x1 [expr {$middle - $reach}] $x2 [$core yMax]]
  } else {
    set box [list $x1 [$core yMin] $x2 [expr {$middle + $reach}]]
  }
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  dict set groups $lane [odb::dbGroup_create $region lane_$lane]
}
foreach inst [$block getInsts] {
  if {[regexp $lane_index_regexp [$inst getName] -> lane]} {
    [dict get $groups $lane] addInst $inst
  }
}

# a first placement, then the chains stitched by location
global_placement -timing_driven -density $place_density
scan_stitch

# port buffers
# Every switching port meets one buffer and nothing else, so that the top sees
# a single known pin behind each port. The buffers are kept from the repairs,
# which would otherwise take some out again. That includes a buffer that the
# timing-driven placement put alone on a port's net.
set port_buffers {}
set kept_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $unbuffered_ports || $net eq "NULL"} continue
  set iterms [$net getITerms]
  set first [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    lappend kept_buffers [$first getName]
    continue
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_[llength $port_buffers]]
  set inner [odb::dbNet_create $block port_net_[llength $port_buffers]]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend port_buffers [$buffer getName]
}
global_connect
if {[llength $port_buffers] + [llength $kept_buffers] > 0} {
  set_dont_touch [get_cells [concat $port_buffers $kept_buffers]]
}
puts "place: [llength $port_buffers] ports given a buffer, [llength $kept_buffers] kept from placement"

# repair on placement parasitics
# Functional constraints hold scan_en and test_mode at 0, and repair leaves
# constant nets alone. The case is lifted while the design is repaired, so
# that the enable of some 9,000 flip-flops gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports $case_ports]
repair_design
set_case_analysis 0 [get_ports $case_ports]
repair_timing -setup
detailed_placement

# spares, off the macros and their halos, in the free sites
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
    [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
}
place_spares [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $keepouts
global_connect
estimate_parasitics -placement

# checks
check_placement -verbose
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# cells, area and the SLVT share
set cells 0
set spares 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[spare_cell $inst]} {
    set cell_area [expr {$cell_area + $area}]
    incr spares
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
if {$slvt > $max_slvt_share * $cells} {
  error "SLVT cells make [format %.1f [expr {100.0 * $slvt / $cells}]]% of the cells"
}

check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops -verbose > $reports/2_place_setup.txt
if {[file size $reports/2_place_setup.txt] > 0} {
  error "constraints leave gaps, see $reports/2_place_setup.txt"
}

write_db $build/2_place.odb
write_def $build/2_place.def
write_verilog -remove_cells [list $tap_master] $build/2_place.v
report_spares $reports/2_place_spares.txt

# reports: timing at SS with ideal clocks
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/2_place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/2_place_hold_paths.txt

set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [open $reports/2_place_summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "spare_cells %d" $spares]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_um %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "slvt_pct %.2f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "setup_worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, [worst_slack -max])}]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_worst_slack_ps %.1f" [worst_slack -min]]
close $summary

# congestion from a global route
global_route -allow_congestion -verbose -congestion_report_file $reports/2_place_congestion.rpt
