# Flat timing from the hand-off files alone, against the project's own flat timing

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set out $::env(CHECK_OUT)
set tag ${mode}_$corner
file mkdir $out

set results {}
proc result {name ok detail} {
  lappend ::results "[expr {$ok ? "PASS" : "FAIL"}] $name $::tag $detail"
}

# reference figures
# Lines of the flat timing check: STATUS NAME VALUE LIMIT MODE CORNER
set reference {}
set file [open $::env(CHECK_FLAT_FIGURES)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 0} continue
  if {[llength $line] != 6 || [lindex $line 4] ne $mode || [lindex $line 5] ne $corner} {
    error "$::env(CHECK_FLAT_FIGURES): not a $mode $corner figure: $line"
  }
  dict set reference [lindex $line 1] [lindex $line 2]
}
close $file

# Liberty
# The cells and register files as the layout read them, the PLL from the
# hand-off folder
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [string toupper $corner]
define_corners $corner
set libs [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${corner_tag}_nldm_*.lib]
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
  }
}
lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_32x46.lib $views/lib/rack_pll_$corner.lib
foreach lib $libs {
  read_liberty -corner $corner $lib
}

read_verilog $views/netlist/rack_top.v
link_design rack_top

set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
result netlist_cells [expr {$leaves > 0 && [llength $unlinked] == 0}] \
  "$leaves leaf cells, [llength $unlinked] without a Liberty cell[expr {[llength $unlinked] ? ": [lrange $unlinked 0 9]" : ""}]"

# parasitics
# The top's file first, then the slice's file once for each copy that the
# table names, at the path it gives.
read_spef $views/spef/rack_top_$corner.spef
set copies {}
set file [open $::env(CHECK_SPEF_PATHS)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 0 || [string index $line 0] eq "#"} continue
  if {[llength $line] != 2} {
    error "$::env(CHECK_SPEF_PATHS): not a line 'INSTANCE CELL': $line"
  }
  lassign $line instance cell
  if {[llength [get_cells -quiet $instance]] != 1} {
    error "$::env(CHECK_SPEF_PATHS): no instance $instance in rack_top"
  }
  read_spef -path $instance $views/spef/${cell}_$corner.spef
  lappend copies $instance
}
close $file

set slices [lsort [lmap cell [get_cells -filter "ref_name == rack_slice" *] { get_full_name $cell }]]
set unread [lmap slice $slices { if {$slice in $copies} continue; set slice }]
result spef_copies [expr {[llength $slices] > 0 && [llength $unread] == 0}] \
  "[llength $copies] of [llength $slices] slice copies read[expr {[llength $unread] ? ", no SPEF for: $unread" : ""}]"

# annotation
# Outputs that drive nothing have no wire and are left out, as in the flat
# timing check.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text]
    || ![regexp {Found (\d+) partially unannotated drivers} $text]} {
  error "annotation report not understood:\n$text"
}
set list [open $out/${tag}_unannotated.txt w]
set unannotated 0
set kind missing
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> part]} {
    set kind [expr {$part eq "" ? "missing" : "partial"}]
    continue
  }
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "annotation report names an unknown driver: $name"
  }
  set net [$pin net]
  if {$kind eq "missing" && ($net eq "NULL" || [llength [sta::net_load_pins $net]] == 0)} {
    continue
  }
  puts $list "$kind $name [get_full_name $net]"
  incr unannotated
}
close $list
result annotation [expr {$unannotated == 0}] "$unannotated drivers with loads not annotated"

# constraints
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# A figure must match the flat timing check's within the tolerance.
proc compare {name worst} {
  if {![dict exists $::reference $name] || ![string is double -strict [dict get $::reference $name]]} {
    result $name 0 [format "handoff %.1f, no flat timing figure" $worst]
    return
  }
  set flat [dict get $::reference $name]
  set difference [expr {$worst - $flat}]
  result $name [expr {abs($difference) <= $::env(CHECK_TOLERANCE_PS)}] \
    [format "handoff %.2f flat %.1f difference %.2f" $worst $flat $difference]
}

# worst setup and hold slack, as the flat timing check counts them
# Recovery and removal endpoints are kept apart from setup and hold.
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set role [$end check_role]
    if {[string match *recovery* $role] || [string match *removal* $role]} continue
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set name ${check}_worst_slack_ps
  if {$worst eq ""} {
    result $name 0 "no $check check found"
    continue
  }
  compare $name $worst
}

# port paths, as the flat timing check finds them
foreach {name side direction} {input_max max -from input_min min -from output_max max -to output_min min -to} {
  if {$direction eq "-from"} {
    set ports [all_inputs -no_clocks]
  } else {
    set ports [all_outputs]
  }
  set slacks [lmap end [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1] { expr {[$end slack] * 1e12} }]
  set name ${name}_slack_ps
  if {[llength $slacks] == 0} {
    result $name 0 "no $side path $direction a port"
    continue
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  compare $name $worst
}

report_checks -path_delay max -group_path_count 5 -digits 1 > $out/${tag}_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/${tag}_paths.txt

set file [open $out/${tag}_results.txt w]
foreach line $results {
  puts $file $line
  puts $line
}
close $file
