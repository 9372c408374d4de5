# Slice floorplan: outline, macros, taps, power grid and pins

source $::env(FLOW_SETTINGS)
source flow/common.tcl
source flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

# cell and macro area, flip-flops as their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $scan_flop_pattern [$master getName]]} {
    set master [$db findMaster [scan_twin [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]
set needed_area [expr {$cell_area * (1 + $placement_growth) + $macro_area}]
set utilization [expr {$needed_area / ($core_width * $core_height)}]
if {$utilization > $core_utilization_ceiling} {
  error [format "the netlist needs %.1f%% of the frozen core, over the %.0f%% ceiling" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization_ceiling}]]
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, %.1f%% with growth (planned %.0f%%)" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

# record banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  if {![regexp $bank_index_regexp [$inst getName] -> index]} {
    error "bank [$inst getName] has no index"
  }
  dict set banks $index $inst
}
if {[dict size $banks] != 2 * $lanes} {
  error "found [dict size $banks] record banks, expected [expr {2 * $lanes}]"
}

set bank_master_object [$db findMaster $bank_master]
set bank_width [microns [$bank_master_object getWidth]]
set bank_height [microns [$bank_master_object getHeight]]

# Each pair is bank b west of the channel with its pins facing east and bank
# b+8 east of it with its pins facing west. Neighbouring pairs stand back to
# back, so no sliver of rows is left between them. The register files have
# their pins on the west edge in R0.
set row_start [expr {round(($core_lx + $spine_end_width) / $site_width) * $site_width}]
set pair_pitch [expr {floor(($core_ux - $row_start) / [llength $north_lanes] / $site_width) * $site_width}]
set channel_width [expr {$pair_pitch - 2 * $bank_width}]

# Bank pins are M4 squares one wire wide, and the bank's M4 supply stripes
# begin one spacing inside them. Where an M5 track crosses a pin near its
# outer edge, the router lands a via there and cannot clear the stripes. Each
# bank is moved by less than one M5 pitch, away from its back-to-back
# neighbour, so that the tracks pass its pins where the router reaches them
# cleanly.
lassign [[$block findTrackGrid [[$db getTech] findLayer $bank_pin_track_layer]] getGridPatternX 0] \
  track_origin track_count track_step
proc track_phase {x} {
  set offset [expr {round($x * $::dbu) - $::track_origin}]
  expr {(($offset % $::track_step) + $::track_step) % $::track_step}
}
set east_pin_phase [expr {round($bank_pin_phase_east * $dbu)}]
set west_pin_phase [expr {round($bank_pin_phase_west * $dbu)}]

foreach row {north south} {
  if {$row eq "north"} {
    set row_lanes $north_lanes
    set y [expr {$core_uy - $bank_height}]
    set west_orient MY
    set east_orient R0
  } else {
    set row_lanes $south_lanes
    set y $core_ly
    set west_orient R180
    set east_orient MX
  }
  set pair 0
  foreach lane $row_lanes {
    set west_x [expr {$row_start + $pair * $pair_pitch}]
    set east_x [expr {$west_x + $pair_pitch - $bank_width}]
    set shift [expr {($east_pin_phase - [track_phase [expr {$west_x + $bank_width}]] + $track_step) % $track_step}]
    set west_x [expr {$west_x + double($shift) / $dbu}]
    set shift [expr {([track_phase $east_x] - $west_pin_phase + $track_step) % $track_step}]
    set east_x [expr {$east_x - double($shift) / $dbu}]
    place_macro -macro_name [[dict get $banks $lane] getName] -location [list $west_x $y] \
      -orientation $west_orient -exact
    place_macro -macro_name [[dict get $banks [expr {$lane + $lanes}]] getName] -location [list $east_x $y] \
      -orientation $east_orient -exact
    incr pair
  }
}
puts [format "floorplan: bank pairs every %.3f um, lane channels %.3f um wide" $pair_pitch $channel_width]

# state macros, stacked on the west edge above the pins, pins facing east
set states [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $state_master} continue
  $inst getName
}]]
set state_height [microns [[$db findMaster $state_master] getHeight]]
set y $core_uy
foreach name $states {
  set y [expr {$y - $state_height}]
  place_macro -macro_name $name -location [list $core_lx $y] -orientation MY -exact
  set y [expr {$y - $state_macro_gap}]
}

# macro check: inside the core, on the grid, apart
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  set grid [[$db getTech] getManufacturingGrid]
  if {$x % $grid || $y % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

# taps, also along the macro edges
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# power grid: M1 and M2 rails, M5 and M6 straps, register files tied in on M4,
# with M5 straps of their own over the state macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $strap_layers end]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer $strap_layers width $strap_widths spacing $strap_spacings offset $strap_offsets {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $strap_pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 [lindex $strap_layers 0]]
add_pdn_connect -grid core -layers $strap_layers
define_pdn_grid -name macros -macro -cells [list $bank_master] -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers [list M4 [lindex $strap_layers 0]]
define_pdn_grid -name state_macros -macro -cells [list $state_master] -voltage_domains CORE \
  -halo $state_grid_halo
add_pdn_stripe -grid state_macros -layer [lindex $strap_layers 0] {*}$state_grid_straps
add_pdn_connect -grid state_macros -layers [list M4 [lindex $strap_layers 0]]
add_pdn_connect -grid state_macros -layers $strap_layers
pdngen

# pins: in bus order from the south corner up, evenly spread over the span,
# alternating between the pin layers
set ordered {}
foreach group $pin_groups {
  foreach pattern $group {
    lappend ordered {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
}
set signal_ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
set missing [lmap name $signal_ports { if {$name in $ordered} continue; set name }]
if {[llength $missing] > 0} {
  error "ports in no pin group: $missing"
}
set pin_low [expr {$core_ly + [lindex $pin_span 0] * $core_height}]
set pin_high [expr {$core_ly + [lindex $pin_span 1] * $core_height}]
set step [expr {($pin_high - $pin_low) / [llength $ordered]}]
set index 0
foreach name $ordered {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set y [expr {$pin_low + ($index + 0.5) * $step}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
  incr index
}

# checks
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops -verbose > $build/reports/1_floorplan_setup.txt
if {[file size $build/reports/1_floorplan_setup.txt] > 0} {
  error "constraints leave gaps, see $build/reports/1_floorplan_setup.txt"
}

report_design_area
write_db $build/1_floorplan.odb
