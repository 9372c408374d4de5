# Libraries, design and constraints of one layout stage

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
set views [expr {[info exists ::env(FLOW_VIEWS)] ? $::env(FLOW_VIEWS) : ""}]

# corners
if {![info exists corners]} {
  set corners {ss}
}
define_corners {*}$corners

# Liberty
# Flip-flops and clock gates are RVT only, as in synthesis. The register files
# have a typical view alone, which every corner takes.
foreach corner $corners {
  set tag [string toupper $corner]
  set libs [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_*.lib]
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
  lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_32x46.lib
  foreach view $views {
    lappend libs [file rootname $view]_${corner}.lib
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

# design: a database of an earlier stage, or the netlist
if {[info exists ::env(FLOW_DB)]} {
  read_db $::env(FLOW_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $platform/lef/fakeregfile_32x46.lef
  foreach view $views {
    read_lef $view
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
}

set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# wires
# The routing layers need tracks, which the floorplan makes, so a stage that
# starts from the netlist sets them itself.
source $platform/setRC.tcl
if {[info exists ::env(FLOW_DB)]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

# constraints
# Every object query of the SDC must match something: an empty answer is
# recorded while the file is read, and the stage stops on it. Stages after the
# clock tree read the file again once ::clock_tree_built is set, so that the
# port budgets count from the tree's mean arrival.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc read_constraints {} {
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
  set failed [catch {read_sdc $::env(FLOW_SDC)} message]
  foreach query $queries {
    rename $query {}
    rename sdc_$query $query
  }
  if {$failed} {
    error $message
  }
  if {[llength $::unmatched] > 0} {
    error "constraints that match nothing: [join $::unmatched {; }]"
  }
}

read_constraints
