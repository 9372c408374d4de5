# Flat timing of rack_top with every slice copy read as its routed netlist, one mode and corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set tag ${mode}_$corner
file mkdir $out

set slice_master rack_slice
set pll_master rack_pll

# A check that no endpoint has in this mode reads none and passes. In func
# the constraints cut every removal path from the asynchronous resets.
set figures {}
proc figure {name value limit} {
  if {$value eq "none"} {
    set status PASS
  } elseif {![string is double -strict $value]} {
    set status FAIL
  } else {
    set status [expr {[expr "$value $limit"] ? "PASS" : "FAIL"}]
  }
  lappend ::figures [list $status $name $value $limit $::mode $::corner]
}

foreach input {FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC} {
  set path $::env($input)
  puts [format "input %-20s %s %s" $input [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S} -gmt 1] $path]
}

# Liberty
# The cell libraries are the ones the layout stages read. The register files
# have a typical view alone, which every corner takes.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [string toupper $corner]
define_corners $corner
set libs [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${corner_tag}_nldm_*.lib]
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
  }
}
lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_32x46.lib ip/rack_pll/rack_pll_$corner.lib
foreach lib $libs {
  read_liberty -corner $corner $lib
}

# netlists
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rack_top

set slices [lsort [lmap cell [get_cells -filter "ref_name == $slice_master" *] { get_full_name $cell }]]
if {[llength $slices] == 0} {
  error "no instance of $slice_master in rack_top"
}
puts "slice copies: $slices"

# parasitics
# The reader only warns about a SPEF net, pin or node that the netlist lacks.
# Such a net then has no parasitics of its own, which the annotation check
# below catches.
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# annotation
# Outputs that drive nothing (the spare outputs of adders) have no wire and
# are left out.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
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
  if {$kind eq "missing"} {
    incr unannotated
  }
}
close $list
puts "unannotated drivers: $listed, $unannotated of them with loads, and $partial partly annotated"
figure unannotated_nets [expr {$unannotated + $partial}] <=0

# constraints
# The top's constraints of this mode and corner, with each port budget's
# reference register taken from the top's own layout, so the port budgets
# count from the same register as in the top's sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# slack by check
foreach side {max min} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set role [$end check_role]
    if {[string match *recovery* $role]} {
      set check recovery
    } elseif {[string match *removal* $role]} {
      set check removal
    } else {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
    }
    set key [list $check [get_full_name [$end pin]]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  set checks [expr {$side eq "max" ? {setup recovery} : {hold removal}}]
  foreach check $checks {
    set slacks [lmap {key slack} $worst { if {[lindex $key 0] ne $check} continue; set slack }]
    set failing [lmap slack $slacks { if {$slack >= 0} continue; set slack }]
    puts "$check endpoints: [llength $slacks]"
    if {[llength $slacks] == 0} {
      if {$check in {setup hold}} {
        error "no $check check found"
      }
      figure ${check}_worst_slack_ps none >=0
    } else {
      figure ${check}_worst_slack_ps [format %.1f [tcl::mathfunc::min {*}$slacks]] >=0
    }
    figure ${check}_tns_ps [format %.1f [tcl::mathop::+ 0.0 {*}$failing]] >=0
    figure ${check}_violating_endpoints [llength $failing] <=0
  }
}

# port paths
# The worst slack from the data inputs and to the outputs, in every path
# group. These paths alone depend on where the port budgets count from.
foreach {name side direction} {input_max max -from input_min min -from output_max max -to output_min min -to} {
  if {$direction eq "-from"} {
    set ports [all_inputs -no_clocks]
  } else {
    set ports [all_outputs]
  }
  set slacks [lmap end [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1] { expr {[$end slack] * 1e12} }]
  if {[llength $slacks] == 0} {
    error "no $side path $direction a port"
  }
  figure ${name}_slack_ps [format %.1f [tcl::mathfunc::min {*}$slacks]] >=0
}

# worst paths
# Recovery and removal paths come in their own path group.
set paths $out/${tag}_paths.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths

# PLL pins
set pll [get_cells -filter "ref_name == $pll_master" *]
if {[llength $pll] != 1} {
  error "expected one $pll_master in rack_top, found [llength $pll]"
}
set pll [get_full_name $pll]
set ref [get_pins $pll/REF]
figure pll_ref_transition_ps \
  [format %.1f [expr {max([get_property $ref slew_max_rise], [get_property $ref slew_max_fall])}]] <=30

if {$mode eq "func"} {
  # PLL output load, pins and wire
  with_output_to_variable text {report_net -digits 3 [get_nets -of_objects [get_pins $pll/CLK]]}
  puts $text
  if {![regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    error "no total capacitance on $pll/CLK"
  }
  figure pll_clock_load_ff [format %.2f [expr {$high eq "" ? $low : $high}]] <=12

  # core clock at the slice registers
  # The arrival is midway between early and late, as for the port budgets.
  # Clock gates and the register files are no registers here.
  set arrivals {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set slice [lindex [split $name /] 0]
    if {$slice ni $slices} continue
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising core_clk arrival at $name"
    }
    dict lappend arrivals $slice [expr {($early + $late) / 2}]
  }
  set table [open $out/${tag}_slices.txt w]
  puts $table [format "%-10s %9s %9s %9s %9s" slice registers mean_ps min_ps max_ps]
  set all {}
  foreach slice $slices {
    if {![dict exists $arrivals $slice]} {
      error "no core_clk register found in $slice"
    }
    set times [dict get $arrivals $slice]
    lappend all {*}$times
    puts $table [format "%-10s %9d %9.1f %9.1f %9.1f" $slice [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  close $table
  figure cross_slice_skew_ps \
    [format %.1f [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]] <=100

  # clk_core lead over the port registers
  # The chip builds each neighbour's tree from clk_core to match this lead, so
  # at SS it must leave at least 100 ps for the neighbour's own tree. At the
  # other corners it is reported and only has to be positive.
  set ports {ack_* app_* loss_*}
  set cells [concat \
    [get_fanout -from [get_ports -filter "direction == input" $ports] -flat -only_cells -endpoints_only] \
    [get_fanin -to [get_ports -filter "direction == output" $ports] -flat -only_cells -startpoints_only]]
  set port_times {}
  foreach cell $cells {
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro]} continue
    foreach pin [get_pins -of_objects $cell -filter "name == CLK"] {
      with_output_to_variable text {report_arrival -digits 3 $pin}
      if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at [get_full_name $pin]"
      }
      lappend port_times [expr {($early + $late) / 2}]
    }
  }
  if {[llength $port_times] == 0} {
    error "no register on the ACK, append or loss ports"
  }
  # The port is the source of core_fwd_clk, whose arrival there is the
  # latency from the PLL pin, like core_clk's at the registers.
  with_output_to_variable text {report_arrival -digits 3 [get_ports clk_core]}
  if {![regexp {\(core_fwd_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_fwd_clk arrival at clk_core"
  }
  set pin_time [expr {($early + $late) / 2}]
  set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
  set lead [open $out/${tag}_clk_core.txt w]
  puts $lead [format "port registers %d, mean arrival %.1f ps" [llength $port_times] $port_mean]
  puts $lead [format "clk_core pin %.1f ps, lead %.1f ps" $pin_time [expr {$port_mean - $pin_time}]]
  close $lead
  figure clk_core_lead_ps [format %.1f [expr {$port_mean - $pin_time}]] \
    [expr {$corner eq "ss" ? ">=100" : ">=0"}]
}

# figures
set file [open $out/${tag}_figures.txt w]
foreach line $figures {
  puts $file [join $line " "]
  puts [join $line " "]
}
close $file
