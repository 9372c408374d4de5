# Top stage summary: cells, timing at both corners, the tree at the slices and the PLL load

source flow/spares.tcl

proc clock_pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# The top's registers whose data come from a slice output or go to a slice
# input. These are balanced to the slices' port registers.
proc slice_facing_registers {} {
  set slices [get_cells -filter "ref_name == $::slice_master" *]
  set inputs [get_pins -of_objects $slices -filter "direction == input && name != $::slice_clock_pin"]
  set outputs [get_pins -of_objects $slices -filter "direction == output"]
  set cells [concat \
    [get_fanin -to $inputs -flat -only_cells -startpoints_only] \
    [get_fanout -from $outputs -flat -only_cells -endpoints_only]]
  set registers {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name eq ""} continue
    set master [get_property $cell ref_name]
    if {$master eq $::slice_master || [string match $::clock_gate_pattern $master]} continue
    foreach pin [get_pins -of_objects $cell -filter "name == CLK"] {
      dict set registers [get_full_name $pin] $pin
    }
  }
  dict values $registers
}

# Registers on the ACK, append and loss port paths, which the port budgets
# and the clk_core lead count from
proc port_path_registers {} {
  set ports {ack_* app_* loss_*}
  set cells [concat \
    [get_fanout -from [get_ports -filter "direction == input" $ports] -flat -only_cells -endpoints_only] \
    [get_fanin -to [get_ports -filter "direction == output" $ports] -flat -only_cells -startpoints_only]]
  set registers {}
  foreach cell $cells {
    if {[string match $::clock_gate_pattern [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "name == CLK"] {
      dict set registers [get_full_name $pin] $pin
    }
  }
  dict values $registers
}

proc pll_clock_load {} {
  set pin [get_pins [get_full_name [get_cells -filter "ref_name == $::pll_master" *]]/$::pll_clock_pin]
  with_output_to_variable text [list report_net -digits 3 [get_nets -of_objects $pin]]
  if {![regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    error "no load reported on [get_full_name $pin]"
  }
  expr {$high eq "" ? $low : $high}
}

proc write_top_summary {path} {
  set block [ord::get_db_block]
  set cells 0
  set spares 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]]} continue
    if {[spare_cell $inst]} {
      incr spares
      continue
    }
    incr cells
    if {[string match BUF* [$master getName]]} {
      incr buffers
    }
  }

  set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == $::slice_master" *] \
    -filter "name == $::slice_clock_pin"]
  set facing [slice_facing_registers]
  # The lock synchronizer runs on the PLL output ahead of the lock gate and is
  # left out of the tree's figures.
  set pll_net [get_nets -of_objects [get_pins [get_full_name [get_cells -filter "ref_name == $::pll_master" *]]/$::pll_clock_pin]]
  set all_pins {}
  dict for {corner pins} [::clock_arrival::sinks core_clk] {
    dict for {pin time} $pins {
      if {[get_full_name [get_nets -of_objects $pin]] ne [get_full_name $pll_net]} {
        dict set all_pins $corner $pin $time
      }
    }
  }

  set summary [open $path w]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "spare_cells %d" $spares]
  puts $summary [format "buffers %d" $buffers]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set setup [worst_slack -max -scene $scene]
    puts $summary [format "setup_wns_%s_ps %.1f" $scene [expr {min(0.0, $setup)}]]
    puts $summary [format "setup_tns_%s_ps %.1f" $scene [total_negative_slack -max -scene $scene]]
    puts $summary [format "hold_worst_slack_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
    puts $summary [format "hold_tns_%s_ps %.1f" $scene [total_negative_slack -min -scene $scene]]
  }

  # tree figures of the functional mode
  foreach corner $::corners {

    set slice_times [lmap pin $slice_pins { clock_pin_arrival $pin $corner }]
    set facing_times [lmap pin $facing { clock_pin_arrival $pin $corner }]
    set register_times [dict values [dict get $all_pins $corner]]
    set port_times [lmap time $slice_times { expr {$time + [dict get $::slice_insertion $corner]} }]
    set mean_slice [expr {[tcl::mathop::+ {*}$slice_times] / [llength $slice_times]}]
    set mean_facing [expr {[tcl::mathop::+ {*}$facing_times] / max(1, [llength $facing_times])}]
    puts $summary [format "slice_clock_pin_mean_%s_ps %.1f" $corner $mean_slice]
    puts $summary [format "slice_clock_pin_skew_%s_ps %.1f" $corner \
      [expr {[tcl::mathfunc::max {*}$slice_times] - [tcl::mathfunc::min {*}$slice_times]}]]
    puts $summary [format "slice_facing_registers %d" [llength $facing_times]]
    puts $summary [format "slice_facing_mean_%s_ps %.1f" $corner $mean_facing]
    puts $summary [format "slice_facing_minus_port_registers_%s_ps %.1f" $corner \
      [expr {$mean_facing - $mean_slice - [dict get $::slice_insertion $corner]}]]
    set ports_and_facing [concat $port_times $facing_times]
    puts $summary [format "skew_port_registers_%s_ps %.1f" $corner \
      [expr {[tcl::mathfunc::max {*}$ports_and_facing] - [tcl::mathfunc::min {*}$ports_and_facing]}]]
    puts $summary [format "clock_insertion_%s_ps %.1f" $corner \
      [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]]
    puts $summary [format "clock_skew_%s_ps %.1f" $corner \
      [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]]

    set port_times [lmap pin [port_path_registers] { clock_pin_arrival $pin $corner }]
    set mean_port [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
    set forward_time [clock_pin_arrival [get_ports $::core_clock_port] $corner]
    puts $summary [format "port_path_registers %d" [llength $port_times]]
    puts $summary [format "port_path_mean_%s_ps %.1f" $corner $mean_port]
    puts $summary [format "clk_core_pin_%s_ps %.1f" $corner $forward_time]
    puts $summary [format "clk_core_lead_%s_ps %.1f" $corner [expr {$mean_port - $forward_time}]]
  }
  puts $summary [format "pll_clock_load_ff %.2f" [pll_clock_load]]
  close $summary
}
