# Top floorplan: die, slices, PLL and its keep-out, rows and taps, power grid and ports

source $::env(FLOW_SETTINGS)
source flow/common.tcl

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc to_dbu {value} {
  expr {round($value * $::dbu)}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# nearest track of a vertical layer
proc track_x {layer_name x} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set origins [$grid getGridX]
  set pitch [microns [expr {[lindex $origins 1] - [lindex $origins 0]}]]
  set offset [microns [lindex $origins 0]]
  expr {$offset + round(($x - $offset) / $pitch) * $pitch}
}

# slices and PLL
set slices {}
set pll ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $slice_master} {
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
      error "slice [$inst getName] has no index"
    }
    dict set slices $index $inst
  } elseif {$master_name eq $pll_master} {
    set pll $inst
  }
}
if {[dict size $slices] != 2 * $slice_rows || $pll eq ""} {
  error "found [dict size $slices] slices and [expr {$pll eq "" ? 0 : 1}] PLL"
}

set slice_object [$db findMaster $slice_master]
set slice_width [microns [$slice_object getWidth]]
set slice_height [microns [$slice_object getHeight]]
set pll_object [$db findMaster $pll_master]
set pll_width [microns [$pll_object getWidth]]
set pll_height [microns [$pll_object getHeight]]

# outline
set west_x [snap_up $edge_margin $macro_grid_x]
set spine_lx [expr {$west_x + $slice_width}]
set east_x [snap_up [expr {$spine_lx + $spine_width}] $macro_grid_x]
set spine_ux $east_x
set row_pitch [snap_down [expr {$slice_height + $row_gap}] $macro_grid_y]
set south_y [snap_up $south_channel $macro_grid_y]
set north_y [expr {$south_y + ($slice_rows - 1) * $row_pitch}]
set die_ux [snap_up [expr {$east_x + $slice_width + $edge_margin}] $macro_grid_x]
set die_uy [snap_up [expr {$north_y + $slice_height + $north_margin}] $macro_grid_y]

foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set core_lx [snap_up $core_margin [microns [$site_object getWidth]]]
set core_ly [snap_up $core_margin [microns [$site_object getHeight]]]
initialize_floorplan -site $site -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly [expr {$die_ux - $core_lx}] [expr {$die_uy - $core_ly}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

puts [format "floorplan: die %.3f x %.3f um, slice %.3f x %.3f um" $die_ux $die_uy $slice_width $slice_height]
puts [format "floorplan: spine %.3f to %.3f um (%.3f wide), rows every %.3f um (gap %.3f)" \
  $spine_lx $spine_ux [expr {$spine_ux - $spine_lx}] $row_pitch [expr {$row_pitch - $slice_height}]]

# Slice s sits in row s/2 from the south, even slices west of the spine and
# mirrored, so that every slice's pin edge faces the spine.
dict for {index inst} $slices {
  set y [expr {$south_y + ($index / 2) * $row_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
  }
  $inst setPlacementStatus LOCKED
}

# PLL at the north end of the spine, its ring flush with the north row's top
# edge and its signal pins on M5 tracks
set pll_x [snap_down [expr {($spine_lx + $spine_ux - $pll_width) / 2}] $macro_grid_x]
set pll_y [snap_down [expr {$north_y + $slice_height - $pll_ring - $pll_height}] $macro_grid_y]
set ref_box [[lindex [[$pll_object findMTerm REF] getMPins] 0] getBBox]
set ref_x [expr {$pll_x + [microns [expr {([$ref_box xMin] + [$ref_box xMax]) / 2}]]}]
set pll_x [expr {$pll_x + [track_x M5 $ref_x] - $ref_x}]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0 -exact
$pll setPlacementStatus LOCKED
set pll_box [list $pll_x $pll_y [expr {$pll_x + $pll_width}] [expr {$pll_y + $pll_height}]]
lassign $pll_box bx0 by0 bx1 by1
set ring_box [list [expr {$bx0 - $pll_ring}] [expr {$by0 - $pll_ring}] \
  [expr {$bx1 + $pll_ring}] [expr {$by1 + $pll_ring}]]
lassign $ring_box rx0 ry0 rx1 ry1
puts [format "floorplan: PLL at %.3f %.3f um, ring %.3f %.3f %.3f %.3f" $pll_x $pll_y {*}$ring_box]

# PLL ring: no cells, and no wires but the PLL's own, which leave through
# openings in line with its pins
odb::dbBlockage_create $block {*}[lmap v $ring_box {to_dbu $v}]

set openings [dict create south {} north {} west {} east {}]
foreach iterm [$pll getITerms] {
  lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
  set side [lindex [lsort -real -index 1 [list \
    [list south [expr {$py0 - $by0}]] [list north [expr {$by1 - $py1}]] \
    [list west [expr {$px0 - $bx0}]] [list east [expr {$bx1 - $px1}]]]] 0 0]
  if {$side in {south north}} {
    set span [list $px0 $px1]
  } else {
    set span [list $py0 $py1]
  }
  dict lappend openings $side [list [expr {[lindex $span 0] - $pll_opening_margin}] \
    [expr {[lindex $span 1] + $pll_opening_margin}]]
  puts "floorplan: PLL pin [[$iterm getMTerm] getName] leaves the ring to the $side"
}

# what is left of lo..hi after the openings
proc ring_pieces {lo hi openings} {
  set pieces {}
  foreach opening [lsort -real -index 0 $openings] {
    lassign $opening open_lo open_hi
    if {$open_lo > $lo} {
      lappend pieces [list $lo [expr {min($open_lo, $hi)}]]
    }
    set lo [expr {max($lo, $open_hi)}]
  }
  if {$lo < $hi} {
    lappend pieces [list $lo $hi]
  }
  return $pieces
}

set ring_boxes {}
foreach piece [ring_pieces $rx0 $rx1 [dict get $openings south]] {
  lappend ring_boxes [list [lindex $piece 0] $ry0 [lindex $piece 1] $by0]
}
foreach piece [ring_pieces $rx0 $rx1 [dict get $openings north]] {
  lappend ring_boxes [list [lindex $piece 0] $by1 [lindex $piece 1] $ry1]
}
foreach piece [ring_pieces $by0 $by1 [dict get $openings west]] {
  lappend ring_boxes [list $rx0 [lindex $piece 0] $bx0 [lindex $piece 1]]
}
foreach piece [ring_pieces $by0 $by1 [dict get $openings east]] {
  lappend ring_boxes [list $bx1 [lindex $piece 0] $rx1 [lindex $piece 1]]
}
foreach layer_name $pll_blocked_layers {
  foreach box $ring_boxes {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}[lmap v $box {to_dbu $v}]
  }
}

# rows and taps
# None beside the ring. The rows north of it hold the reference clock's
# buffer under its port.
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width $row_min_width
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [to_dbu $ry0] && [$box yMin] < [to_dbu $ry1]} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width $row_min_width

source flow/top_power.tcl

# south ports
# Bits go in bus order. A track that a supply strap takes at the edge is
# skipped on that layer, and the bit goes to the other layer or the next slot.
set port_bits [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} continue
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend port_bits $base [list $index $name]
  } else {
    dict lappend port_bits $name [list 0 $name]
  }
}
set south_order {}
foreach group $port_groups {
  if {![dict exists $port_bits $group]} {
    error "port $group is not in the netlist"
  }
  foreach bit [lsort -integer -index 0 [dict get $port_bits $group]] {
    lappend south_order [lindex $bit 1]
  }
  dict unset port_bits $group
}
foreach name $north_ports {
  dict unset port_bits $name
}
if {[dict size $port_bits] > 0} {
  error "ports in no group: [dict keys $port_bits]"
}

set closed [dict create]
foreach layer_name $port_layers {
  dict set closed $layer_name {}
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer_name [[$sbox getTechLayer] getName]
      if {[dict exists $closed $layer_name] && [$sbox yMin] <= [to_dbu [expr {$core_ly + 1.0}]]} {
        set clearance [microns [[$tech findLayer $layer_name] getSpacing]]
        dict lappend closed $layer_name [list [expr {[microns [$sbox xMin]] - 2 * $clearance}] \
          [expr {[microns [$sbox xMax]] + 2 * $clearance}]]
      }
    }
  }
}

proc track_open {closed layer_name x} {
  foreach span [dict get $closed $layer_name] {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 0
    }
  }
  return 1
}

set x [expr {($spine_lx + $spine_ux) / 2 - [llength $south_order] * $port_step / 2}]
set slot 0
set port_x {}
foreach name $south_order {
  set layer_name ""
  while {$layer_name eq ""} {
    foreach candidate [list [lindex $port_layers [expr {$slot % 2}]] [lindex $port_layers [expr {1 - $slot % 2}]]] {
      set pin_x [track_x $candidate $x]
      if {[track_open $closed $candidate $pin_x]} {
        set layer_name $candidate
        break
      }
    }
    incr slot
    set x [expr {$x + $port_step}]
  }
  set width [microns [[$tech findLayer $layer_name] getWidth]]
  place_pin -pin_name $name -layer $layer_name -location [list $pin_x [expr {$port_depth / 2}]] \
    -pin_size [list $width $port_depth]
  lappend port_x $pin_x
}
puts [format "floorplan: %d ports on the south edge from %.3f to %.3f um" \
  [llength $south_order] [lindex $port_x 0] [lindex $port_x end]]

# north ports, in line with the PLL pin they feed
foreach name $north_ports {
  set net [[$block findBTerm $name] getNet]
  set pll_pins [lmap iterm [$net getITerms] {
    if {[$iterm getInst] ne $pll} continue
    set iterm
  }]
  if {[llength $pll_pins] != 1} {
    error "port $name does not feed exactly one PLL pin"
  }
  lassign [box_microns [[lindex $pll_pins 0] getBBox]] px0 py0 px1 py1
  set pin_x [track_x M5 [expr {($px0 + $px1) / 2}]]
  set width [microns [[$tech findLayer M5] getWidth]]
  place_pin -pin_name $name -layer M5 -location [list $pin_x [expr {$die_uy - $port_depth / 2}]] \
    -pin_size [list $width $port_depth]
  puts [format "floorplan: port %s on the north edge at %.3f um" $name $pin_x]
}

# checks
dict for {index inst} $slices {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
    set edge_distance [expr {$index % 2 == 0 ? $spine_lx - $px1 : $px0 - $spine_ux}]
    if {$edge_distance > 1.0 || $py1 > $ry0} {
      error "pin [$inst getName]/[[$iterm getMTerm] getName] is off the spine edge or beside the PLL ring"
    }
  }
}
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
foreach net {VDD VSS VDDPLL VSSPLL} {
  check_power_grid -net $net -floorplanning
}

report_design_area
write_db $build/1_floorplan.odb
