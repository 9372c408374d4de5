# Top power grid: M1 and M2 rails, M5 to M7 straps, slices tied in from M7, PLL supplies apart

set pll_pattern "^[string map {. \\. [ \\[ ] \\]} [$pll getName]]\$"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern $pll_pattern -pin_pattern {^VDDPLL$} -power
add_global_connection -net VSSPLL -inst_pattern $pll_pattern -pin_pattern {^VSSPLL$} -ground
global_connect

# PLL straps: each supply pin runs straight south through its opening in the
# ring, and the strap's south end is the bump point. A pin is a row of
# fingers, since the kit allows no wide M7, and the strap continues each
# finger with its own wire of the same width.
if {[$pll getOrient] ne "R0"} {
  error "the PLL is placed [$pll getOrient]; its pin fingers are read unrotated"
}
lassign [$pll getLocation] pll_ox pll_oy
set pll_straps {}
foreach iterm [$pll getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  set fingers {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set pin_layer [[$geometry getTechLayer] getName]
      if {$pin_layer ne $pll_strap_layer} {
        error "PLL pin [$mterm getName] has a shape on $pin_layer, not on $pll_strap_layer"
      }
      lappend fingers [list [microns [expr {$pll_ox + [$geometry xMin]}]] [microns [expr {$pll_ox + [$geometry xMax]}]] \
        [microns [expr {$pll_oy + [$geometry yMax]}]]]
    }
  }
  lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
  lappend pll_straps [list [$iterm getNet] [$mterm getName] \
    [list $px0 [expr {$ry0 - $pll_strap_reach}] $px1 $py1] [lsort -real -index 0 $fingers]]
}

# The core grid is kept off the ring and the PLL straps by obstructions that
# are removed again once it is built. North of the ring it feeds the rows of
# the reference clock's buffer, but leaves the M5 tracks in line with the REF
# pin free for the wire from the port.
set ref_box [[$pll findITerm REF] getBBox]
set ref_x [microns [expr {([$ref_box xMin] + [$ref_box xMax]) / 2}]]
set keepouts [list [list $pll_blocked_layers [list $rx0 $ry0 $rx1 $ry1]] \
  [list {M5} [list [expr {$ref_x - $ref_track_keepout}] $ry1 [expr {$ref_x + $ref_track_keepout}] $die_uy]]]
foreach strap $pll_straps {
  lassign [lindex $strap 2] sx0 sy0 sx1 sy1
  lappend keepouts [list [list $pll_strap_layer] [list [expr {$sx0 - $pll_grid_keepout}] \
    [expr {$sy0 - $pll_grid_keepout}] [expr {$sx1 + $pll_grid_keepout}] $ry0]]
}
set temporary {}
foreach keepout $keepouts {
  lassign $keepout layers box
  foreach layer_name $layers {
    lappend temporary [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      {*}[lmap v $box {to_dbu $v}]]
  }
}

# core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_straps
add_pdn_stripe -grid core -layer M6 {*}$m6_straps
add_pdn_stripe -grid core -layer M7 {*}$m7_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Slices are fed where the M7 straps cross their M6 straps.
define_pdn_grid -macro -cells $slice_master -name slices -voltage_domains CORE \
  -halo [lrepeat 4 $slice_grid_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

foreach obstruction $temporary {
  odb::dbObstruction_destroy $obstruction
}

# PLL straps and their bump points, which are the nets' pins: a wire and a
# pin shape for each finger. The fingers share the strap's footprint, which
# an obstruction on the strap layer keeps free of other wires.
foreach strap $pll_straps {
  lassign $strap net pin_name box fingers
  lassign $box sx0 sy0 sx1 sy1
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [odb::dbBTerm_create $net $pin_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  set layer [$tech findLayer $pll_strap_layer]
  foreach finger $fingers {
    lassign $finger fx0 fx1 fy1
    odb::dbSBox_create $swire $layer [to_dbu $fx0] [to_dbu $sy0] [to_dbu $fx1] [to_dbu $fy1] STRIPE
    odb::dbBox_create $bpin $layer [to_dbu $fx0] [to_dbu $sy0] [to_dbu $fx1] [to_dbu [expr {$sy0 + $pll_bump_length}]]
  }
  $bpin setPlacementStatus FIRM
  odb::dbObstruction_create $block $layer {*}[lmap v $box {to_dbu $v}]
  puts [format "power: %s strap on %s from %.3f to %.3f um at x %.3f, %d fingers, bump point at y %.3f" \
    $pin_name $pll_strap_layer $sy0 $sy1 [expr {($sx0 + $sx1) / 2}] [llength $fingers] \
    [expr {$sy0 + $pll_bump_length / 2}]]
}
