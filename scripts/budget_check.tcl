# Timing of the slice alone from the hand-off files: its netlist, its SPEF
# and one SDC of one mode and corner.
#
# Run once with the slice's own constraints (CHECK_SDC names the project's
# SDC, which finds the reference register while it is read), it writes the
# figures to CHECK_OUT/<tag>_reference.txt. Run again with the budget SDC
# of the hand-off and CHECK_REFERENCE set to that file, it compares each
# figure and writes PASS or FAIL lines to CHECK_OUT/<tag>_results.txt. A
# budget file that stands alone and means what the slice was built against
# gives the same figures.

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set out $::env(CHECK_OUT)
set tag slice_${mode}_$corner
set compare_to [expr {[info exists ::env(CHECK_REFERENCE)] ? $::env(CHECK_REFERENCE) : ""}]
file mkdir $out

set results {}
proc result {name ok detail} {
  lappend ::results "[expr {$ok ? "PASS" : "FAIL"}] $name $::tag $detail"
}

# reference figures: lines 'NAME VALUE'
set reference {}
if {$compare_to ne ""} {
  set file [open $compare_to]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 0} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "$compare_to: not a line 'NAME VALUE': $line"
    }
    dict set reference {*}$line
  }
  close $file
  if {[dict size $reference] == 0} {
    error "$compare_to: no figures"
  }
}

# Liberty: the cells and register files as the layout read them
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [string toupper $corner]
define_corners $corner
set libs [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${corner_tag}_nldm_*.lib]
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
  }
}
lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_32x46.lib
foreach lib $libs {
  read_liberty -corner $corner $lib
}

# The hand-off netlist holds the slice's module ahead of the top's.
read_verilog $views/netlist/rack_top.v
link_design rack_slice
read_spef $views/spef/rack_slice_$corner.spef

# annotation: outputs that drive nothing have no wire and are left out
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text]
    || ![regexp {Found (\d+) partially unannotated drivers} $text]} {
  error "annotation report not understood:\n$text"
}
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
  incr unannotated
}
result annotation [expr {$unannotated == 0}] "$unannotated drivers with loads not annotated"

# constraints
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set figures {}

# worst setup and hold slack; recovery and removal endpoints kept apart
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
  if {$worst eq ""} {
    result ${check}_worst_slack_ps 0 "no $check check found"
    continue
  }
  dict set figures ${check}_worst_slack_ps $worst
}

# port paths, the paths that depend on where the port budgets count from
foreach {name side direction} {input_max max -from input_min min -from output_max max -to output_min min -to} {
  if {$direction eq "-from"} {
    set ports [all_inputs -no_clocks]
  } else {
    set ports [all_outputs]
  }
  set slacks [lmap end [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1] { expr {[$end slack] * 1e12} }]
  if {[llength $slacks] == 0} {
    result ${name}_slack_ps 0 "no $side path $direction a port"
    continue
  }
  dict set figures ${name}_slack_ps [tcl::mathfunc::min {*}$slacks]
}

report_checks -path_delay max -group_path_count 5 -digits 1 > $out/${tag}_[expr {$compare_to eq "" ? "reference" : "budget"}]_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/${tag}_[expr {$compare_to eq "" ? "reference" : "budget"}]_paths.txt

if {$compare_to eq ""} {
  # The reference session fails on any item that could not be measured.
  foreach line $results {
    puts $line
    if {[lindex $line 0] ne "PASS"} {
      error "reference timing of $tag incomplete: $line"
    }
  }
  set file [open $out/${tag}_reference.txt w]
  dict for {name value} $figures {
    puts $file [format "%s %.3f" $name $value]
  }
  close $file
  puts "wrote $out/${tag}_reference.txt"
} else {
  # A figure must match the reference within the tolerance.
  foreach name [dict keys $reference] {
    if {![dict exists $figures $name]} {
      result $name 0 "no figure from the budget SDC"
      continue
    }
    set budget [dict get $figures $name]
    set difference [expr {$budget - [dict get $reference $name]}]
    result $name [expr {abs($difference) <= $::env(CHECK_TOLERANCE_PS)}] \
      [format "budget %.2f constraints %.2f difference %.2f" $budget [dict get $reference $name] $difference]
  }
  set file [open $out/${tag}_results.txt w]
  foreach line $results {
    puts $file $line
    puts $line
  }
  close $file
}
