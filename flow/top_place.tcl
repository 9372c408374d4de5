# Top placement: scan swap, global placement, chains, repair, legal placement and reports

source $::env(FLOW_SETTINGS)
source flow/common.tcl
source flow/scan.tcl
source flow/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

proc microns {value} {
  expr {$value / double($::dbu)}
}

set slices {}
set pll ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $slice_master} {
    regexp {(\d+)$} [$inst getName] -> index
    dict set slices $index $inst
  } elseif {$master_name eq $pll_master} {
    set pll $inst
  }
}

# scan flip-flops in
scan_swap

# reference clock buffer
# It stands in the northmost row, under the port, and is fixed there.
set ref_net [[$block findBTerm $ref_clock_port] getNet]
set ref_loads [$ref_net getITerms]
set ref_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $ref_clock_buffer] ref_clock_buffer]
set ref_buffered [odb::dbNet_create $block ref_clock_buffered]
$ref_buffered setSigType CLOCK
foreach iterm $ref_loads {
  $iterm disconnect
  $iterm connect $ref_buffered
}
[$ref_buffer findITerm A] connect $ref_net
[$ref_buffer findITerm Y] connect $ref_buffered

set port_box [[lindex [[$block findBTerm $ref_clock_port] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set north_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $port_x || [$box xMax] < $port_x} continue
  if {$north_row eq "" || [$box yMin] > [[$north_row getBBox] yMin]} {
    set north_row $row
  }
}
if {$north_row eq "" || [[$north_row getBBox] yMin] < [[$pll getBBox] yMax]} {
  error "no row north of the PLL under the $ref_clock_port port"
}
set site_width [[$north_row getSite] getWidth]
lassign [$north_row getOrigin] row_x row_y
set buffer_x [expr {$row_x + round(($port_x - [[$ref_buffer getMaster] getWidth] / 2 - $row_x) / double($site_width)) * $site_width}]
$ref_buffer setOrient [$north_row getOrient]
$ref_buffer setLocation $buffer_x $row_y
$ref_buffer setPlacementStatus FIRM
global_connect
puts [format "place: %s buffered by %s at %.3f %.3f um" $ref_clock_port [$ref_buffer getName] \
  [microns $buffer_x] [microns $row_y]]

# PLL-side cells, in a strip south of the ring
set pll_side {}
foreach load [[[$pll findITerm CLK] getNet] getITerms] {
  if {[$load getInst] ne $pll} {
    dict set pll_side [[$load getInst] getName] [$load getInst]
  }
}
foreach inst [dict values $pll_side] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour in [list $pll $ref_buffer] || [[$neighbour getMaster] isBlock]} continue
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        dict set pll_side [$neighbour getName] $neighbour
      }
    }
  }
}
set pll_box [$pll getBBox]
set ring [expr {round($pll_ring * $dbu)}]
set strip [list [expr {[$pll_box xMin] - $ring}] [expr {[$pll_box yMin] - $ring - round($pll_side_depth * $dbu)}] \
  [expr {[$pll_box xMax] + $ring}] [expr {[$pll_box yMin] - $ring}]]
set region [odb::dbRegion_create $block pll_side]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$strip
set group [odb::dbGroup_create $region pll_side]
foreach inst [dict values $pll_side] {
  $group addInst $inst
}
puts "place: [dict size $pll_side] cells beside the PLL: [lsort [dict keys $pll_side]]"

# a first placement to stitch the chains by
global_placement -timing_driven -density $place_density

# Top chains are cut from the top's flip-flops sorted south to north, chain k
# taking the k-th band, so the chains of the northern slices end in the north.
# Chain k enters slice k's first chain straight from scan_in[k], as the RTL
# has it, and leaves the slice's last chain through its band, which snakes
# east and west over four strips back to scan_out[k]. Slice inputs then keep
# their RTL drivers, and only the scan outputs are rewired.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
  set ordered {}
  for {set strip 0} {$strip < 4} {incr strip} {
    set part [lsort -integer -index 1 [lrange $band [expr {$strip * [llength $band] / 4}] \
      [expr {($strip + 1) * [llength $band] / 4 - 1}]]]
    if {$strip % 2} {
      set part [lreverse $part]
    }
    lappend ordered {*}[lmap item $part {lindex $item 0}]
  }
  set port [$block findBTerm "$scan_out_port\[$chain\]"]
  # The placer may have buffered the slice's output on its way to the port.
  set previous [$port getNet]
  set source [[dict get $slices $chain] findITerm $slice_scan_out_pin]
  set net $previous
  while {[$net getId] != [[$source getNet] getId]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "$scan_out_port\[$chain\] is not driven from [[dict get $slices $chain] getName]/$slice_scan_out_pin"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  foreach inst [lreverse $ordered] {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $block $inst]
  }
  $port connect $previous
  puts "scan: chain $chain runs through [[dict get $slices $chain] getName], then [llength $ordered] top flip-flops"
}
puts "scan: [remove_dead_ties $block] tie cells and buffers removed"

# repair on placement parasitics
# Scan enable and test mode are held by case analysis in the functional
# constraints, and still need a buffer tree for shift.
estimate_parasitics -placement
unset_case_analysis [get_ports $case_ports]
repair_design
set_case_analysis 0 [get_ports $case_ports]
detailed_placement

# spares on the spine, between the slice columns, in the free sites
set spine_x0 [expr {1e9}]
set spine_x1 0
set keepouts {}
foreach index [dict keys $slices] {
  set box [[dict get $slices $index] getBBox]
  if {$index % 2 == 0} {
    set spine_x0 [expr {min($spine_x0, [$box xMax])}]
  } else {
    set spine_x1 [expr {max($spine_x1, [$box xMin])}]
  }
}
# The keep-out runs from the PLL ring to the north edge, to leave the rows
# round ref_clk and its buffer free.
lappend keepouts [list [expr {[$pll_box xMin] - $ring}] [expr {[$pll_box yMin] - $ring}] \
  [expr {[$pll_box xMax] + $ring}] [[$block getDieArea] yMax]]
foreach box [$region getBoundaries] {
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
place_spares [list $spine_x0 [$core yMin] $spine_x1 [$core yMax]] $keepouts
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
foreach net {VDD VSS VDDPLL VSSPLL} {
  check_power_grid -net $net
}

write_db $build/2_place.odb
write_def $build/2_place.def
write_verilog -remove_cells [list $tap_master] $build/2_place.v
report_spares $reports/2_place_spares.txt

# timing at SS: ideal clocks, placement parasitics, the slices' timing views
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/2_place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/2_place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_place_electrical.txt

# cells and utilization, of the core and of the spine's rows
set spine_lx [expr {1e9}]
set spine_ux 0
foreach index [dict keys $slices] {
  set box [[dict get $slices $index] getBBox]
  if {$index % 2 == 0} {
    set spine_lx [expr {min($spine_lx, [$box xMax])}]
  } else {
    set spine_ux [expr {max($spine_ux, [$box xMin])}]
  }
}
set row_area 0.0
set spine_row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {[microns [$box dx]] * [microns [$box dy]]}]
  set row_area [expr {$row_area + $area}]
  if {[$box xMin] >= $spine_lx && [$box xMax] <= $spine_ux} {
    set spine_row_area [expr {$spine_row_area + $area}]
  }
}
set cells 0
set spares 0
set flip_flops 0
set cell_area 0.0
set spine_area 0.0
set tap_area 0.0
set spine_tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set box [$inst getBBox]
  set in_spine [expr {[$box xMin] >= $spine_lx && [$box xMax] <= $spine_ux}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    if {$in_spine} { set spine_tap_area [expr {$spine_tap_area + $area}] }
    continue
  }
  if {[spare_cell $inst]} {
    incr spares
    set cell_area [expr {$cell_area + $area}]
    if {$in_spine} { set spine_area [expr {$spine_area + $area}] }
    continue
  }
  incr cells
  if {[$inst findITerm SI] ne "NULL"} {
    incr flip_flops
  }
  set cell_area [expr {$cell_area + $area}]
  if {$in_spine} { set spine_area [expr {$spine_area + $area}] }
}

set summary [open $reports/2_place_summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "spare_cells %d" $spares]
puts $summary [format "scan_flip_flops %d" $flip_flops]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "row_utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]
puts $summary [format "spine_cell_area_um2 %.1f" $spine_area]
puts $summary [format "spine_utilization_pct %.2f" [expr {100.0 * ($spine_area + $spine_tap_area) / $spine_row_area}]]
puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, [worst_slack -max])}]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_worst_slack_ps %.1f" [worst_slack -min]]
close $summary

# Congestion: a global route, then the vertical tracks taken across the spine
# at the middle of each row of slices and in the gap south of it.
global_route -allow_congestion -verbose -congestion_report_file $reports/2_place_congestion.rpt

set tech [[ord::get_db] getTech]
set vertical {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" &&
      [$layer getRoutingLevel] >= [[$tech findLayer $min_routing_layer] getRoutingLevel] &&
      [$layer getRoutingLevel] <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
    lappend vertical [$layer getName]
  }
}
set cuts {}
foreach index [lsort -integer [dict keys $slices]] {
  if {$index % 2} continue
  set box [[dict get $slices $index] getBBox]
  set row [expr {$index / 2}]
  lappend cuts [list "gap south of row $row" [expr {[$box yMin] - round(3.0 * $dbu)}]]
  lappend cuts [list "middle of row $row" [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set demand [dict create]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer_name [[$guide getLayer] getName]
    if {$layer_name ni $vertical} continue
    set box [$guide getBox]
    if {[$box xMax] <= $spine_lx || [$box xMin] >= $spine_ux} continue
    foreach cut $cuts {
      lassign $cut cut_name y
      if {[$box yMin] <= $y && [$box yMax] > $y} {
        dict incr demand "$cut_name $layer_name"
      }
    }
  }
}

set congestion [open $reports/2_place_spine_congestion.txt w]
puts $congestion [format "%-22s %-5s %7s %9s %7s" cut layer demand capacity usage]
foreach cut $cuts {
  lassign $cut cut_name y
  foreach layer_name $vertical {
    set layer [$tech findLayer $layer_name]
    set straps {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
          if {[$sbox yMin] <= $y && [$sbox yMax] > $y} {
            lappend straps [list [$sbox xMin] [$sbox xMax]]
          }
        }
      }
    }
    set capacity 0
    foreach x [[$block findTrackGrid $layer] getGridX] {
      if {$x <= $spine_lx || $x >= $spine_ux} continue
      set free 1
      foreach strap $straps {
        if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
          set free 0
          break
        }
      }
      incr capacity $free
    }
    set used [expr {[dict exists $demand "$cut_name $layer_name"] ? [dict get $demand "$cut_name $layer_name"] : 0}]
    puts $congestion [format "%-22s %-5s %7d %9d %6.1f%%" $cut_name $layer_name $used $capacity \
      [expr {100.0 * $used / max($capacity, 1)}]]
  }
}
close $congestion
