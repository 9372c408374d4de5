# Shift mode beside the functional one, each timed at every corner
#
# The session's first set_mode takes over the default mode and drops what was
# set in it, so the derates and the functional constraints are set again
# under the name func. The shift constraints go into a mode of their own,
# timed by a scene MODE_CORNER for each corner. Scenes come before the
# constraints, so that the shift port budgets find the registers' mean
# arrival.

proc read_sdc_checked {file args} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched {}
  foreach query $queries {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [sdc_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc {*}$args $file} message]
  foreach query $queries {
    rename $query {}
    rename sdc_$query $query
  }
  if {$failed} {
    error $message
  }
  if {[llength $::unmatched] > 0} {
    error "constraints in $file that match nothing: [join $::unmatched {; }]"
  }
}

# Liberty of each corner, as common.tcl read it
proc corner_libraries {corner} {
  lmap lib [get_libs *] {
    set name [get_name $lib]
    if {![string match *_[string toupper $corner]_* $name] && ![string match *_$corner $name]
        && ![string match fakeregfile* $name]} continue
    set name
  }
}

proc read_constraints {} {
  set first [lindex $::sdc_modes 0]
  if {![info exists ::modes_made]} {
    set ::modes_made 1
    set_mode $first
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    foreach mode [lrange $::sdc_modes 1 end] {
      set_mode $mode
      foreach corner $::corners {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
      }
    }
    set_mode $first
  }
  read_sdc_checked $::env(FLOW_SDC)
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  foreach mode [lrange $::sdc_modes 1 end] {
    set_mode $mode
    if {[info exists ::clock_tree_built]} {
      set_propagated_clock [all_clocks]
    }
    read_sdc_checked [dict get $::mode_sdc $mode]
    if {[info exists ::clock_tree_built]} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode $first
}

# Design repair with the held ports freed in the functional mode, so that
# their nets get buffer trees as well
proc repair_design_with_case_ports {args} {
  set_mode [lindex $::sdc_modes 0]
  unset_case_analysis [get_ports $::case_ports]
  repair_design {*}$args
  set_case_analysis 0 [get_ports $::case_ports]
}

read_constraints
