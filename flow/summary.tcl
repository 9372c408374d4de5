# Stage summary: cells, area, timing at both corners and the clock tree

source flow/spares.tcl

# Clock arrivals are those of the rising-edge flip-flops, as the port budgets
# take them. The register files are left out.
proc clock_figures {clock} {
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }
  set figures {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times {}
    dict for {pin time} $pins {
      if {[get_property [$pin instance] ref_name] ni $macros} {
        lappend times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    dict set figures $corner [list $mean $skew [llength $times]]
  }
  return $figures
}

proc write_summary {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set spares 0
  set slvt 0
  set buffers 0
  set cell_area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set type [$master getType]
    if {[$master isBlock] || $type eq "CORE_WELLTAP"} {
      set fixed_area [expr {$fixed_area + $area}]
    } elseif {$type in {CORE_SPACER CORE_FEEDTHRU} || [string match FILLER* [$master getName]]
              || [string match DECAP* [$master getName]]} {
      continue
    } elseif {[spare_cell $inst]} {
      set cell_area [expr {$cell_area + $area}]
      incr spares
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
      if {[string match BUF* [$master getName]]} {
        incr buffers
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  set summary [open $path w]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "spare_cells %d" $spares]
  puts $summary [format "buffers %d" $buffers]
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
  puts $summary [format "slvt_pct %.2f" [expr {100.0 * $slvt / $cells}]]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set setup [worst_slack -max -corner $corner]
    puts $summary [format "setup_wns_%s_ps %.1f" $corner [expr {min(0.0, $setup)}]]
    puts $summary [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "setup_worst_slack_%s_ps %.1f" $corner $setup]
    puts $summary [format "hold_worst_slack_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  }
  dict for {corner figures} [clock_figures [get_full_name [lindex [all_clocks] 0]]] {
    lassign $figures mean skew count
    puts $summary [format "clock_insertion_%s_ps %.1f" $corner $mean]
    puts $summary [format "clock_skew_%s_ps %.1f" $corner $skew]
  }
  close $summary
}
