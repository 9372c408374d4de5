# Copy of the top netlist with a weak buffer driving the first slice copy's
# clock pin, for flat-timing-bad
# Usage: tclsh flat_slow_slice_clock.tcl IN.v OUT.v SLICE.txt

lassign $argv source target slice_file
set weak_cell HB4xp67_ASAP7_75t_R

set in [open $source r]
set text [read $in]
close $in

# first slice copy and its clock net
if {![regexp {\n\s*rack_slice\s+(\S+)\s*\(([^;]*);} $text -> slice connections]} {
  error "no rack_slice instance in $source"
}
if {![regexp {\.clk\(([^)]+)\)} $connections -> clock_net]} {
  error "$slice has no clk connection"
}
set clock_net [string trim $clock_net]

# its driver, a buffer whose output is that net
regsub -all {\W} $clock_net {\\&} quoted
set pattern "\n\\s*(BUF\\S+)\\s+\\S+\\s*\\(\[^;\]*\\.Y\\($quoted\\)"
if {![regexp -indices $pattern $text -> master]} {
  error "no buffer drives $clock_net"
}
set text [string replace $text {*}$master $weak_cell]

set out [open $target w]
puts -nonewline $out $text
close $out
set file [open $slice_file w]
puts $file $slice
close $file
