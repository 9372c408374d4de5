# ECO steps shared by both levels: figures, placement snapshot, changes and reroute

# The platform has one set of extraction rules, which every scene reads.
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $scene $spef
  }
}

# Worst and total slack of every scene, and the limit misses with the held
# ports freed, as the final report counts them. Hold is read with the ports
# in hold_free freed, as the flow repairs it.
proc eco_figures {{hold_free {}}} {
  set figures {}
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    dict set figures setup_worst_slack_${scene}_ps [format %.1f [worst_slack -max -scene $scene]]
    dict set figures setup_tns_${scene}_ps [format %.1f [total_negative_slack -max -scene $scene]]
  }
  if {[llength $hold_free] > 0} {
    unset_case_analysis [get_ports $hold_free]
  }
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    dict set figures hold_worst_slack_${scene}_ps [format %.1f [worst_slack -min -scene $scene]]
    dict set figures hold_tns_${scene}_ps [format %.1f [total_negative_slack -min -scene $scene]]
  }
  if {[llength $hold_free] > 0} {
    set_case_analysis 0 [get_ports $hold_free]
  }
  unset_case_analysis [get_ports $::case_ports]
  dict set figures max_slew_violations [sta::max_slew_violation_count]
  dict set figures max_capacitance_violations [sta::max_capacitance_violation_count]
  dict set figures max_fanout_violations [sta::max_fanout_violation_count]
  set_case_analysis 0 [get_ports $::case_ports]
  return $figures
}

# Figures matching the pattern that miss: negative slack or any violation
proc eco_misses {figures pattern} {
  set misses 0
  dict for {name value} $figures {
    if {![string match $pattern $name]} continue
    if {([string match *_slack_* $name] && $value < 0) || ([string match *_violations $name] && $value > 0)} {
      incr misses
    }
  }
  return $misses
}

# Every instance with its master, status and place, and every signal net
# with the pins it joins
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] {*}[$inst getLocation]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $cells $nets]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  lsort $pins
}

# Cells that kept their master and place are locked while the new and
# resized ones are legalized around them. Returns the locked cells.
proc eco_lock {snapshot} {
  set block [ord::get_db_block]
  set cells [lindex $snapshot 0]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $cells $name] master
    if {[[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Cells added, removed, resized and moved since the snapshot, and the nets
# whose pins changed or sit on a changed cell
proc eco_changes {snapshot} {
  set block [ord::get_db_block]
  lassign $snapshot cells nets
  set changes [dict create added {} removed {} resized {} moved {} nets {}]
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      dict lappend changes added $name
      lappend changed_cells $inst
      continue
    }
    lassign [dict get $cells $name] master status x y
    if {[[$inst getMaster] getName] ne $master} {
      dict lappend changes resized $name
      lappend changed_cells $inst
    } elseif {[$inst getLocation] ne [list $x $y]} {
      dict lappend changes moved $name
      lappend changed_cells $inst
    }
  }
  dict for {name entry} $cells {
    if {[$block findInst $name] eq "NULL"} {
      dict lappend changes removed $name
    }
  }

  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict set changes nets [lsort [dict keys $touched]]
  return $changes
}

# The wires of the given nets are removed, so that the incremental global
# route gives them new guides and the router lays them again.
proc eco_unroute {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Detailed route of the unrouted nets. The router can stop with DRT-1231 on
# pins next to the change whose nets were not touched. The nets of the pins
# that it names lose their wires too, and the route is run once more.
proc eco_detailed_route {drc_report} {
  set block [ord::get_db_block]
  if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    return {}
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set extra {}
  foreach word [regexp -all -inline {[^\s,:'"()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      }
    }
    if {$net ne "NULL" && $net ne ""} {
      lappend extra [$net getName]
    }
  }
  if {[llength $extra] == 0} {
    error "detailed routing stopped with DRT-1231 on no net that could be found: $message"
  }
  set extra [lsort -unique $extra]
  puts "eco: DRT-1231 on [llength $extra] nets, unrouted and routed again: [lrange $extra 0 9]"
  eco_unroute $extra
  detailed_route -output_drc $drc_report -verbose 1
  return $extra
}

proc router_violations {drc_report} {
  set violations 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  return $violations
}

# The stage's record: what changed, then each figure before and after
proc write_eco_report {path changes before after seconds} {
  set report [open $path w]
  foreach kind {added removed resized moved} {
    puts $report [format "cells_%s %d" $kind [llength [dict get $changes $kind]]]
  }
  puts $report [format "nets_rerouted %d" [llength [dict get $changes nets]]]
  puts $report [format "router_violations %d" [dict get $changes violations]]
  puts $report [format "%-36s %10s %10s" figure before after]
  dict for {name value} $before {
    puts $report [format "%-36s %10s %10s" $name $value [dict get $after $name]]
  }
  puts $report [format "run_time_s %d" $seconds]
  close $report

  set list [open [file rootname $path]_cells.txt w]
  foreach kind {added removed resized moved} {
    foreach name [dict get $changes $kind] {
      puts $list "$kind $name"
    }
  }
  close $list
}
