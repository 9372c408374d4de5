# Copy of a SPEF without the clock tree's nets (clknet_*), for flat-timing-bad
# Usage: tclsh flat_strip_clock_nets.tcl IN.spef OUT.spef DROPPED.txt

lassign $argv source target dropped_list

set in [open $source r]
set out [open $target w]
set dropped [open $dropped_list w]
set clock_ids {}
set skipping 0

while {[gets $in line] >= 0} {
  if {[regexp {^(\*\d+) (clknet_\S+)$} $line -> id name]} {
    dict set clock_ids $id $name
  }
  if {[regexp {^\*D_NET (\S+) } $line -> id] && [dict exists $clock_ids $id]} {
    puts $dropped [dict get $clock_ids $id]
    set skipping 1
  }
  if {!$skipping} {
    puts $out $line
  }
  if {$skipping && $line eq "*END"} {
    set skipping 0
  }
}

close $in
close $out
close $dropped
if {[dict size $clock_ids] == 0} {
  error "no clknet_* net in $source"
}
