# The clear of the malformed-input count, wired from spare gates

# Nets of the reset network, from the reset copy's output (low in reset)
# through buffers and inverters, each with the value that asserts the reset
proc reset_network {source_inst} {
  set block [ord::get_db_block]
  set inst [$block findInst $source_inst]
  if {$inst eq "NULL"} {
    error "no reset source $source_inst"
  }
  set start ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set start [$iterm getNet]
    }
  }
  set levels [dict create [$start getName] 0]
  set queue [list $start]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set level [dict get $levels [$net getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {![string match BUF* $name] && ![string match INV* $name] && ![string match HB* $name]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {[dict exists $levels [$next getName]]} continue
        dict set levels [$next getName] [expr {[string match INV* $name] ? 1 - $level : $level}]
        lappend queue $next
      }
    }
  }
  return $levels
}

# Output value of a cell with some inputs fixed, for every value of the
# others: a constant 0 or 1, or "" when it depends on them
proc forced_output {master fixed} {
  set cell [get_lib_cells */$master]
  set function ""
  set inputs {}
  foreach pin [get_lib_pins [get_full_name [lindex $cell 0]]/*] {
    set name [get_property $pin name]
    switch [get_property $pin direction] {
      output { set function [get_property $pin function] }
      input { lappend inputs $name }
    }
  }
  if {$function eq ""} {
    error "no function for $master"
  }
  set free [lmap name $inputs { expr {[dict exists $fixed $name] ? [continue] : $name} }]
  set expression [string map {* " && " + " || "} $function]
  foreach name [lsort -decreasing $inputs] {
    set expression [regsub -all "\\m${name}\\M" $expression "\$v($name)"]
  }
  set seen {}
  for {set combination 0} {$combination < (1 << [llength $free])} {incr combination} {
    array unset v
    dict for {name value} $fixed {
      set v($name) $value
    }
    set index 0
    foreach name $free {
      set v($name) [expr {($combination >> $index) & 1}]
      incr index
    }
    dict set seen [expr [subst -nocommands $expression] ? 1 : 0] 1
  }
  return [expr {[dict size $seen] == 1 ? [lindex [dict keys $seen] 0] : ""}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The input pins at which the reset enters a register's next state: in the
# cone behind D, through gates whose output feeds nothing else, the pins of
# one gate on the reset network that force D to 0 once the reset is
# asserted, whatever the other inputs hold. Returns each pin with the value
# at which it asserts.
proc reset_pins {flop asserted} {
  set found [find_forcing_pins [[$flop findITerm D] getNet] 0 $asserted 3]
  if {$found eq ""} {
    error "no reset pin found in the cone of [$flop getName]"
  }
  return $found
}

proc find_forcing_pins {net want asserted depth} {
  set driver [driver_iterm $net]
  if {$driver eq "" || [llength [$net getITerms]] != 2 || $depth == 0} {
    return ""
  }
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  if {[[$gate getMaster] isSequential]} {
    return ""
  }
  set fixed {}
  set pins {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getNet] getName]
    if {[dict exists $asserted $name]} {
      dict set fixed [[$iterm getMTerm] getName] [dict get $asserted $name]
      lappend pins [list $iterm [dict get $asserted $name]]
    }
  }
  if {[llength $pins] > 0 && [forced_output $master $fixed] eq $want} {
    return $pins
  }
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach value {0 1} {
      if {[forced_output $master [dict create [[$iterm getMTerm] getName] $value]] ne $want} continue
      set found [find_forcing_pins [$iterm getNet] $value $asserted [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Spare groups whose gates are all still tied: for each, its place, its tie
# net and its gates
proc free_spare_groups {} {
  set block [ord::get_db_block]
  set places {}
  set ties {}
  set gates {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+|tie)$} [$inst getName] -> group index]} continue
    if {$index eq "tie"} {
      dict set places $group [$inst getLocation]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set ties $group [$iterm getNet]
        }
      }
    } elseif {![[$inst getMaster] isSequential]} {
      dict lappend gates $group $inst
    }
  }
  set free {}
  dict for {group cells} $gates {
    set tie [dict get $ties $group]
    set tied 1
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] && [$iterm getNet] ne $tie) || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL")} {
          set tied 0
        }
      }
    }
    if {$tied} {
      dict set free $group [dict create place [dict get $places $group] tie $tie cells $cells]
    }
  }
  return $free
}

# Whether a group has enough free gates of each master
proc spare_group_has {entry needs} {
  set counts {}
  foreach inst [dict get $entry cells] {
    dict incr counts [[$inst getMaster] getName]
  }
  dict for {master count} $needs {
    if {![dict exists $counts $master] || [dict get $counts $master] < $count} {
      return 0
    }
  }
  return 1
}

# A spare gate taken off its tie, with its inputs on the given nets and its
# output on a new net of the given name
proc wire_spare {inst inputs output_name} {
  set block [ord::get_db_block]
  $inst setDoNotTouch 0
  set output [odb::dbNet_create $block $output_name]
  set index 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
      if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
        $iterm disconnect
      }
      $iterm connect [lindex $inputs $index]
      incr index
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  if {$index != [llength $inputs]} {
    error "[$inst getName] has $index inputs, [llength $inputs] given"
  }
  $inst setDoNotTouch 1
  return $output
}
