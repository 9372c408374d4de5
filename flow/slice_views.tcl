# Slice views for the top: abstract LEF and the Liberty of one corner

source $::env(FLOW_SETTINGS)
set corners [list $::env(VIEW_CORNER)]

# The functional SDC is read without its port drivers, because the timing
# model would otherwise count the clock port's driver into every arc.
set ::env(NO_PORT_DRIVERS) 1
set ::clock_tree_built 1
source flow/common.tcl

set views $::env(VIEW_DIR)
file mkdir $views

# The final database with its extracted parasitics, so the Liberty carries the
# tree's insertion delay and the routed wires of every port path.
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Liberty of this corner
# One corner per run: with several loaded, every view takes the slow corner's
# clock to output.
write_timing_model -library_name ${design}_$corners -corner $corners $views/${design}_$corners.lib

# abstract, with the slow corner
# The top's drop analysis draws a block's current at the middle of each of its
# supply pin shapes. A whole-width M6 strap would put the slice's current on
# one column, so the abstract cuts the strap pins into pieces one top strap
# pitch long, each holding one crossing of each net, and the current spreads
# as the slice draws it. The layout's straps stay whole.
if {$corners eq "ss"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set piece [expr {round($supply_pin_piece * $dbu)}]
  set phase [expr {round($supply_pin_cut_phase * $dbu)}]
  set gap [expr {round($supply_pin_cut_gap * $dbu)}]
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    set pieces 0
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set cuts {}
      if {[$layer getName] eq $supply_pin_layer && $x1 - $x0 > $piece} {
        for {set cut [expr {$phase + (($x0 - $phase) / $piece + 1) * $piece}]} {$cut < $x1} {incr cut $piece} {
          lappend cuts $cut
        }
      }
      set start $x0
      foreach cut [concat $cuts [list [expr {$x1 + $gap}]]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $start $y0 [expr {$cut - $gap}] $y1
        $bpin setPlacementStatus FIRM
        set start $cut
        incr pieces
      }
    }
    puts "views: $net_name pins in $pieces pieces"
  }
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
