# Constraints of one mode and corner with the port budgets' reference
# registers written out, from a level's final database

source $::env(FLOW_SETTINGS)
set corner $::env(RESOLVE_CORNER)
set corners [list $corner]
set sdc_in $::env(FLOW_SDC)
set sdc_out $::env(RESOLVE_OUT)
file mkdir [file dirname $sdc_out]

set ::clock_tree_built 1
source flow/common.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESOLVE_SPEF)

# reference registers
# The constraints count port budgets from the mean clock arrival at the
# level's own registers, found by a helper file of the sign-off command while
# the SDC is read. We find that register once here, on the level's own
# layout at this corner as sign-off reads it, and write it as a plain
# -reference_pin, so the written SDC stands alone and keeps its reference when
# the level is read inside a larger netlist.
set file [open $sdc_in]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

set body {}
set chosen {}
foreach line $lines {
  if {[regexp {^source .*sdc\.tcl$} $line]} continue
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    set reference [at_mean_arrival $clock]
    if {[llength $reference] != 4 || [lindex $reference 2] ne "-reference_pin"} {
      error "no reference register found for $clock: $reference"
    }
    set name [get_full_name [lindex $reference 3]]
    set pattern [string map {\\ \\\\ \[ \\\[ \] \\\] * \\* ? \\?} $name]
    set found [get_pins -quiet $pattern]
    if {[llength $found] != 1 || [get_full_name $found] ne $name} {
      error "the name of $name does not find its pin again"
    }
    set arrival [mean_clock_arrival $clock $corner]
    lappend chosen [format "# %s: mean register arrival %.1f ps at %s" $clock $arrival [string toupper $corner]]
    lappend body "set $variable \[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"
    continue
  }
  if {[string match *at_mean_arrival* $line] || [string match *mean_clock_arrival* $line]
      || [string match *sdc.tcl* $line]} {
    error "$sdc_in: a line that this script does not resolve: $line"
  }
  lappend body $line
}
if {[llength $chosen] == 0} {
  error "$sdc_in: no port budget against a mean arrival found"
}

set file [open $sdc_out w]
puts $file "# Written by flow/resolve_sdc.tcl from $sdc_in for the [string toupper $corner] corner."
puts $file "# Port budgets count from the register named below, whose clock arrival is"
puts $file "# the nearest to the mean arrival at $design's own registers in its final layout."
foreach line $chosen {
  puts $file $line
}
puts $file ""
foreach line $body {
  puts $file $line
}
close $file
puts "wrote $sdc_out"
