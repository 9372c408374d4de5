# Standard-cell power of the routed subsystem in each activity window

set out $::env(POWER_OUT)
set scope $::env(POWER_SCOPE)
set windows $::env(POWER_WINDOWS)
file mkdir $out

# Liberty
# Power is taken at the typical corner, as sign-off takes it. The slices are
# read as netlists, so only the register files and the PLL stay macros.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [glob $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib]
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_32x46.lib ip/rack_pll/rack_pll_tt.lib
foreach lib $libs {
  read_liberty $lib
}

# netlists
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design rack_top
set slices [lsort [lmap cell [get_cells -filter "ref_name == rack_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 8} {
  error "expected 8 slices in rack_top, found [llength $slices]"
}

# constraints
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks core_clk] period]

# parasitics
# A SPEF entry that the netlist lacks is only warned about, and its net then
# switches its pin loads alone, so the warnings and the nets left without
# parasitics are counted for the check.
with_output_to_variable messages {read_spef $::env(POWER_TOP_SPEF)}
foreach slice $slices {
  with_output_to_variable text {read_spef -path $slice $::env(POWER_SLICE_SPEF)}
  append messages $text
}
puts -nonewline $messages
set spef_warnings [regexp -all -line {^\[(WARNING|ERROR) } $messages]
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_drivers]} {
  error "parasitic annotation report not understood:\n$text"
}
set drivers [llength [get_pins -hierarchical -filter "direction == output && is_hierarchical == 0"]]

# Each SAIF net gives its activity to every pin on the net, because the
# simulator writes nets alone and no cell pins. Nets inside leaf cells and
# macro models are skipped. An instance of the file that the design lacks, a
# line that is not understood or a net that cannot be found is counted.
proc apply_saif {file} {
  global scope period
  set channel [open $file]
  set path {}
  set skip 0
  set duration 0
  set counts [dict create nets 0 aliases 0 missing 0 unparsed 0 instances 0]
  set missing {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown toggles]} {
      if {$skip || [lindex $path end] ne "NET"} continue
      set prefix [join [lrange $path 0 end-1] /]
      if {$prefix ne $scope && ![string match $scope/* $prefix]} continue
      set local [string range $prefix [string length $scope/] end]
      set net [get_nets -quiet [expr {$local eq "" ? $name : "$local/$name"}]]
      if {$net eq ""} {
        # An output port and the net that drives it are one net in the design,
        # under the driver's name, so the port's own entry finds nothing.
        if {$local eq "" ? [llength [get_ports -quiet $name]] : [llength [get_pins -quiet $local/$name]]} {
          dict incr counts aliases
        } else {
          dict incr counts missing
          lappend missing "$local/$name"
        }
        continue
      }
      set known [expr {$low + $high}]
      set duty [expr {$known > 0 ? double($high) / $known : 0.5}]
      set activity [expr {double($toggles) * $period / $duration}]
      set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
      if {[llength $pins]} {
        set_power_activity -pins $pins -activity $activity -duty $duty -clock core_clk
      }
      if {$local eq "" && [llength [set port [get_ports -quiet $name]]]} {
        set_power_activity -input_ports $port -activity $activity -duty $duty -clock core_clk
      }
      dict incr counts nets
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend path $name
      if {$skip} {
        incr skip
        continue
      }
      set prefix [join $path /]
      if {[string match $scope/* $prefix]} {
        set cell [get_cells -quiet [string range $prefix [string length $scope/] end]]
        if {$cell eq ""} {
          dict incr counts instances
          lappend missing $prefix
          set skip 1
        } elseif {![get_property $cell is_hierarchical]} {
          set skip 1
        }
      }
    } elseif {$line eq "(NET"} {
      lappend path NET
    } elseif {$line eq ")"} {
      if {[lindex $path end] ne "NET" && $skip} {
        incr skip -1
      }
      set path [lrange $path 0 end-1]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|TIMESCALE)} $line]} {
    } else {
      dict incr counts unparsed
      lappend missing "unparsed: $line"
    }
  }
  close $channel
  if {$duration == 0} {
    error "$file: no DURATION"
  }
  return [list $duration $counts $missing]
}

# macros, reported one by one to check the macro group
set macros [concat [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] \
  [get_cells -hierarchical -filter "ref_name == rack_pll"]]
if {[llength $macros] != 8 * 19 + 1} {
  error "expected [expr {8 * 19 + 1}] macros, found [llength $macros]"
}

# power of each window
foreach {window file} $windows {
  lassign [apply_saif $file] duration counts missing
  set list [open $out/${window}_unmatched.txt w]
  puts -nonewline $list [join [lmap line $missing { string cat $line \n }] {}]
  close $list

  with_output_to_variable annotation {report_activity_annotation}
  report_power -digits 6 > $out/${window}_power.txt
  report_power -digits 6 -format json > $out/${window}_power.json
  report_power -digits 6 -format json -instances $macros > $out/${window}_macros.json

  set summary [open $out/${window}_activity.txt w]
  puts $summary "window $window"
  puts $summary "saif $file"
  puts $summary "duration_ps $duration"
  puts $summary "spef_warnings $spef_warnings"
  puts $summary "drivers $drivers"
  puts $summary "drivers_without_parasitics $unannotated_drivers"
  dict for {key value} $counts {
    puts $summary "saif_$key $value"
  }
  foreach line [split [string trim $annotation] \n] {
    if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> source count]} {
      puts $summary "annotation_$source $count"
    } else {
      puts $summary "annotation_unread {$line}"
    }
  }
  close $summary
}
