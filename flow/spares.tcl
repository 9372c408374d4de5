# Spare cells for metal-only ECOs

proc spare_cell {inst} {
  string match spare_* [$inst getName]
}

# Groups are centred on a grid of spare_pitch (x and y, um) over the area,
# and placed into the free sites of a legal placement, each cell in the gap
# nearest its group's point, so that no other cell moves. A group that does
# not fit within half a pitch of its point, clear of the keep-outs, is
# dropped. The flip-flops take their clock from the net with the most clock
# pins, because an unclocked register fails check_setup. Only gates and ties
# are dont_touch: a dont_touch sink stops the tree builder.
proc place_spares {area keepouts} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $area area_x0 area_y0 area_x1 area_y1
  lassign [lmap pitch $::spare_pitch { expr {round($pitch * $dbu)} }] pitch_x pitch_y

  # clock of the spare flip-flops
  set clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        dict incr clock_pins [[$iterm getNet] getName]
      }
    }
  }
  set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_pins] 0]]

  set masters [list [$db findMaster $::spare_tie]]
  foreach {name count} $::spare_recipe {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no spare master $name"
    }
    lappend masters {*}[lrepeat $count $master]
  }

  # rows and what stands in them: cells, macros and keep-outs
  set rows {}
  set rows_at {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [llength $rows]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
  }
  set row_height [expr {[lindex $rows 0 4] - [lindex $rows 0 2]}]
  set blocked $keepouts
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  occupy rows $rows_at $row_height $blocked

  set regions {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }

  set groups 0
  set fixed {}
  set tie_nets {}
  for {set y [expr {$area_y0 + $pitch_y / 2}]} {$y < $area_y1} {incr y $pitch_y} {
    for {set x [expr {$area_x0 + $pitch_x / 2}]} {$x < $area_x1} {incr x $pitch_x} {

      # sites for the whole group first
      set saved $rows
      set sites {}
      foreach master $masters {
        set site [free_site $rows $master $x $y [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]]
        if {$site eq ""} break
        lassign $site index site_x row_y
        lappend sites $site
        occupy rows $rows_at $row_height \
          [list [list $site_x $row_y [expr {$site_x + [$master getWidth]}] [expr {$row_y + [$master getHeight]}]]]
      }
      if {[llength $sites] < [llength $masters]} {
        set rows $saved
        continue
      }

      # cells, tied low
      set low [odb::dbNet_create $block spare_${groups}_low]
      lappend tie_nets [$low getName]
      set index 0
      foreach master $masters site $sites {
        set name [expr {$index == 0 ? "spare_${groups}_tie" : "spare_${groups}_[expr {$index - 1}]"}]
        set inst [odb::dbInst_create $block $master $name]
        set flop 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect $clock_net
            set flop 1
          } elseif {[$iterm isInputSignal] || $index == 0 && [$iterm isOutputSignal]} {
            $iterm connect $low
          }
        }
        if {!$flop} {
          lappend fixed $name
        }
        lassign $site row_index site_x row_y
        $inst setOrient [[lindex $rows $row_index 0] getOrient]
        $inst setLocation $site_x $row_y
        $inst setPlacementStatus FIRM

        # A cell inside a placement region joins it, or a later legalization
        # would push it out.
        foreach region $regions {
          lassign $region rx0 ry0 rx1 ry1 region_group
          if {$site_x >= $rx0 && $site_x + [$master getWidth] <= $rx1 && $row_y >= $ry0 && $row_y + [$master getHeight] <= $ry1} {
            $region_group addInst $inst
            break
          }
        }
        incr index
      }
      incr groups
    }
  }
  global_connect
  if {$groups > 0} {
    set_dont_touch [get_cells $fixed]
    set_dont_touch [get_nets $tie_nets]
  }
  puts "spares: $groups groups of [llength $masters] cells, [expr {$groups * [llength $masters]}] in all,\
    flip-flops clocked from [$clock_net getName]"
  return $groups
}

# Adds the boxes to the taken spans of every row they cross. A box of one
# row height is looked up by its y alone.
proc occupy {rows_name rows_at row_height boxes} {
  upvar $rows_name rows
  set changed {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by1 - $by0 == $row_height && [dict exists $rows_at $by0]} {
      set candidates [dict get $rows_at $by0]
    } else {
      set candidates [lsearch -all $rows *]
    }
    foreach index $candidates {
      lassign [lindex $rows $index] row x0 y0 x1 y1 taken
      if {$by0 < $y1 && $by1 > $y0 && $bx0 < $x1 && $bx1 > $x0} {
        lset rows $index 5 [concat $taken [list [list $bx0 $bx1]]]
        dict set changed $index 1
      }
    }
  }
  foreach index [dict keys $changed] {
    lset rows $index 5 [lsort -integer -index 0 [lindex $rows $index 5]]
  }
}

# The free site nearest the point that takes the master, within the reach:
# row index, x and row y, or nothing
proc free_site {rows master x y reach_x reach_y} {
  set width [$master getWidth]
  set best ""
  set best_distance 0
  set index -1
  foreach entry $rows {
    incr index
    lassign $entry row x0 y0 x1 y1 taken
    if {abs($y0 - $y) > $reach_y} continue
    set site_width [[$row getSite] getWidth]
    set free_from $x0
    foreach span [concat $taken [list [list $x1 $x1]]] {
      lassign $span taken_x0 taken_x1
      set gap_x0 [expr {$x0 + (($free_from - $x0 + $site_width - 1) / $site_width) * $site_width}]
      set gap_x1 [expr {min($taken_x0, $x1)}]
      if {$gap_x1 - $gap_x0 >= $width} {
        set want [expr {min(max($x - $width / 2, $gap_x0), $gap_x1 - $width)}]
        set site_x [expr {$x0 + (($want - $x0) / $site_width) * $site_width}]
        if {$site_x < $gap_x0} {
          incr site_x $site_width
        }
        set distance [expr {abs($site_x + $width / 2 - $x) + abs($y0 - $y)}]
        if {$site_x + $width <= $gap_x1 && abs($site_x + $width / 2 - $x) <= $reach_x
            && ($best eq "" || $distance < $best_distance)} {
          set best [list $index $site_x $y0]
          set best_distance $distance
        }
      }
      set free_from [expr {max($free_from, $taken_x1)}]
    }
  }
  return $best
}

# one line a master, then one a group
proc report_spares {path} {
  set counts {}
  set groups {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_cell $inst]} continue
    dict incr counts [[$inst getMaster] getName]
    if {[string match *_tie [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend groups [format "%s %.3f %.3f" [string range [$inst getName] 0 end-4] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set report [open $path w]
  puts $report "spare_groups [llength $groups]"
  puts $report "spare_cells [tcl::mathop::+ 0 {*}[dict values $counts]]"
  dict for {master count} $counts {
    puts $report "master $master $count"
  }
  foreach group $groups {
    puts $report "group $group"
  }
  close $report
}
