# Trial top of the hand-off views: the block's abstract and Liberty alone, under a wrapper

set platform $::env(FLOW_HOME)/platforms/asap7
set block_name $::env(TRIAL_BLOCK)
set corner $::env(TRIAL_CORNER)
set out $::env(TRIAL_OUT)
file mkdir [file dirname $out]

set results {}
proc result {name ok detail} {
  lappend ::results "[expr {$ok ? "PASS" : "FAIL"}] $name $::corner $detail"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(TRIAL_LEF)
read_liberty $::env(TRIAL_LIB)
read_verilog $::env(TRIAL_NETLIST)
link_design rack_trial

# cells
set unlinked {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
set instances [get_cells u_block]
result linked_cells [expr {[llength $unlinked] == 0 && [llength $instances] == 1}] \
  "[llength $instances] instance of $block_name, unlinked: [expr {[llength $unlinked] ? $unlinked : "none"}]"

# pins
# Every port of the wrapper must meet a pin of the Liberty cell and a pin of
# the LEF macro, joined to the port's net.
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL"} {
  error "no LEF macro $block_name"
}
set inst [[ord::get_db_block] findInst u_block]
if {$inst eq "NULL"} {
  error "the trial top holds no u_block"
}
set ports [get_ports *]
set no_liberty {}
set no_lef {}
foreach port $ports {
  set name [get_full_name $port]
  set pin [get_pins -quiet u_block/$name]
  if {[llength $pin] != 1 || [get_full_name [get_nets -quiet -of_objects $pin]] ne $name} {
    lappend no_liberty $name
  }
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
    lappend no_lef $name
  }
}
set count [llength $ports]
result liberty_pins [expr {[llength $no_liberty] == 0}] \
  "[expr {$count - [llength $no_liberty]}] of $count ports joined[expr {[llength $no_liberty] ? ", missing: [lrange $no_liberty 0 9]" : ""}]"
result lef_pins [expr {[llength $no_lef] == 0}] \
  "[expr {$count - [llength $no_lef]}] of $count ports joined[expr {[llength $no_lef] ? ", missing: [lrange $no_lef 0 9]" : ""}]"

# PLL keep-out
# Every routing layer must be blocked over the PLL and its ring, the layers
# above the block's own too.
if {[info exists ::env(TRIAL_KEEPOUT)]} {
  set file [open $::env(TRIAL_KEEPOUT)]
  lassign [read $file] x0 y0 x1 y1
  close $file
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set open_layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set covered 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne $layer} continue
      if {[$box xMin] <= round($x0 * $dbu) && [$box yMin] <= round($y0 * $dbu)
          && [$box xMax] >= round($x1 * $dbu) && [$box yMax] >= round($y1 * $dbu)} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_layers [$layer getName]
    }
  }
  result pll_keepout [expr {[llength $open_layers] == 0}] \
    "ring $x0 $y0 $x1 $y1 um, open on: [expr {[llength $open_layers] ? $open_layers : "none"}]"
}

# timing through the views
# A clock on the block's clock input and zero budgets at the other ports
# make the timer use every arc of the Liberty. The count of arcs is only
# reported, because a block whose ports are all timed against clocks made
# inside it has none.
set file [open $::env(TRIAL_LIB)]
set arcs [regexp -all {\n\s*timing\s*\(} [read $file]]
close $file
set clock_port $::env(TRIAL_CLOCK)
create_clock -name trial_clk -period $::env(TRIAL_PERIOD) [get_ports $clock_port]
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] $clock_port]
set_input_delay -clock trial_clk 0 [get_ports $data_inputs]
set_output_delay -clock trial_clk 0 [all_outputs]
with_output_to_variable text {report_checks -path_delay min_max -group_path_count 5 -digits 1}
set report [open [file rootname $out]_paths.txt w]
puts $report $text
close $report
set paths [regexp -all {slack \((MET|VIOLATED)\)} $text]
result report_checks 1 "ran, $paths paths reported, $arcs timing arcs in the Liberty"

set file [open $out w]
foreach line $results {
  puts $file $line
  puts $line
}
close $file
