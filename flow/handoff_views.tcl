# Top views for the chip: the Liberty of one corner, and the abstract LEF

source $::env(FLOW_SETTINGS)
set corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1

# The top's SDC puts a driver on every input, ref_clk included, and the
# timing model would count that driver into every arc. Unlike the slice's
# SDC it has no switch for this, so set_driving_cell does nothing while the
# SDC is read, and the chip times its own drivers at the pins.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  puts "views: port driver left out on [llength [lindex $args end]] ports"
}
source flow/common.tcl
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set views $::env(VIEW_DIR)
file mkdir $views

set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Liberty of this corner
# One corner per run: with several loaded, the fast view gets the slow
# corner's clock to output.
write_timing_model -library_name ${design}_$corners -corner $corners $views/${design}_$corners.lib

if {[info exists ::env(VIEW_LEF)]} {
  # abstract
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set lef $::env(VIEW_LEF)
  file mkdir [file dirname $lef] [file dirname $::env(VIEW_KEEPOUT)]
  write_abstract_lef -bloat_occupied_layers $lef

  # PLL keep-out above the top's own layers
  # The abstract blocks only the layers that the top routes on. The chip must
  # not route over the PLL or its ring on any layer, so the layers above the
  # top's highest get an obstruction over the ring's outer edge as well.
  set plls [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pll_master} continue
    set inst
  }]
  if {[llength $plls] != 1} {
    error "expected one $pll_master in $design, found [llength $plls]"
  }
  set die [$block getDieArea]
  set pll_box [[lindex $plls 0] getBBox]
  set ring [lmap value [list \
    [expr {[$pll_box xMin] - [$die xMin]}] [expr {[$pll_box yMin] - [$die yMin]}] \
    [expr {[$pll_box xMax] - [$die xMin]}] [expr {[$pll_box yMax] - [$die yMin]}]] {
    expr {double($value) / $dbu}
  }]
  lassign $ring x0 y0 x1 y1
  set ring [list [expr {$x0 - $pll_ring}] [expr {$y0 - $pll_ring}] [expr {$x1 + $pll_ring}] [expr {$y1 + $pll_ring}]]
  set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set upper {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      lappend upper [$layer getName]
    }
  }

  set file [open $lef]
  set text [read $file]
  close $file
  set added ""
  foreach name $upper {
    append added [format "    LAYER %s ;\n      RECT %.3f %.3f %.3f %.3f ;\n" $name {*}$ring]
  }
  if {[regexp -indices {\n  OBS\n} $text found]} {
    set at [lindex $found 1]
    set text [string replace $text $at $at "\n$added"]
  } elseif {[regexp -indices "\nEND $design\n" $text found]} {
    set at [lindex $found 0]
    set text [string replace $text $at $at "\n  OBS\n${added}  END\n"]
  } else {
    error "$lef: no OBS section and no END $design"
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts [format "views: PLL keep-out %.3f %.3f %.3f %.3f um blocked on %s" {*}$ring $upper]

  # The hand-off check holds every layer of the abstract to this box.
  set file [open $::env(VIEW_KEEPOUT) w]
  puts $file [format "%.3f %.3f %.3f %.3f" {*}$ring]
  close $file
}
