# Scan insertion by database edits: flip-flop swap and chains stitched by location

# DFFHQNx2 becomes SDFHx2: same drive, same QN output, plus SE and SI
proc scan_twin {master_name} {
  regsub {^DFFHQN(x[0-9]+)} $master_name {SDFH\1} twin
  return $twin
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan cell has two pins more, so the flip-flop is replaced by a new
# instance of the same name on the same nets.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $block $::scan_enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match $::scan_flop_pattern $master_name]} continue
    set twin [$db findMaster [scan_twin $master_name]]
    if {$twin eq "NULL"} {
      error "no scan twin for $master_name ([$inst getName])"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  global_connect
  puts "scan: $count flip-flops swapped to scan cells"
  return $count
}

# Chains are cut from the flip-flops sorted south to north, so each chain owns
# a band of the slice. Within a band the chain snakes over an even number of
# strips, east on the first and west on the next, and so starts and ends near
# the pins on the west edge.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  if {$total < $::scan_chains} {
    error "scan: $total flip-flops for $::scan_chains chains"
  }

  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set first [expr {$chain * $total / $::scan_chains}]
    set last [expr {($chain + 1) * $total / $::scan_chains - 1}]
    set band [lrange $flops $first $last]
    set ordered {}
    for {set strip 0} {$strip < $::scan_strips} {incr strip} {
      set from [expr {$strip * [llength $band] / $::scan_strips}]
      set to [expr {($strip + 1) * [llength $band] / $::scan_strips - 1}]
      set part [lsort -integer -index 1 [lrange $band $from $to]]
      if {$strip % 2} {
        set part [lreverse $part]
      }
      lappend ordered {*}[lmap item $part {lindex $item 0}]
    }

    # A chain never ends on the first stage of a synchronizer: move it one up.
    set end [lindex $ordered end]
    foreach pattern $::sync_first_stage_patterns {
      if {[string match $pattern [string map {\\ {}} [$end getName]]]} {
        set ordered [lreplace $ordered end-1 end $end [lindex $ordered end-1]]
        break
      }
    }

    set previous [port_net $block "$::scan_in_port\[$chain\]"]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $block $inst]
    }
    scan_drive_port $block "$::scan_out_port\[$chain\]" $previous
    puts "scan: chain $chain has [llength $ordered] flip-flops, last [[lindex $ordered end] getName]"
  }
  puts "scan: [remove_dead_ties $block] tie cells and buffers removed"
}

proc scan_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# The RTL ties the scan outputs low: hand the port to the chain's last
# flip-flop, then remove the tie cells and buffers that drive nothing now.
proc scan_drive_port {block port net} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  if {[$bterm getNet] ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $net
}

proc remove_dead_ties {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} continue
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { set used 1 }
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} { set used 1 }
        }
      }
      if {$used} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
  return $removed
}
