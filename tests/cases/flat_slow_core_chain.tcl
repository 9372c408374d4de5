# Copy of the top netlist with weak buffers on the route to clk_core, for flat-timing-bad
# Usage: tclsh flat_slow_core_chain.tcl IN.v OUT.v CHAIN.txt

lassign $argv source target chain_file
set weak_cell HB4xp67_ASAP7_75t_R

set in [open $source r]
set text [read $in]
close $in

# net at the port
set net clk_core
if {[regexp {\n\s*assign\s+clk_core\s*=\s*([^;]+);} $text -> driven]} {
  set net [string trim $driven]
}

# buffers back to the one on the core root
set chain {}
while {1} {
  regsub -all {\W} $net {\\&} quoted
  set pattern "\n\\s*(BUF\\S+)\\s+(\\S+)\\s*\\(\[^;\]*\\.Y\\(\\s*$quoted\\s*\\)"
  if {![regexp -indices $pattern $text -> master name]} break
  set instance [string range $text {*}$name]
  set statement_end [string first ";" $text [lindex $name 1]]
  set statement [string range $text [lindex $name 1] $statement_end]
  set text [string replace $text {*}$master $weak_cell]
  lappend chain $instance
  if {[string match *u_core_fwd_buffer* $instance]} break
  if {![regexp {\.A\(\s*([^)]+?)\s*\)} $statement -> net]} {
    error "$instance has no A connection"
  }
}
if {[llength $chain] < 2 || ![string match *u_core_fwd_buffer* [lindex $chain end]]} {
  error "no buffered route from the core root to clk_core: $chain"
}

set out [open $target w]
puts -nonewline $out $text
close $out
set file [open $chain_file w]
puts $file [join $chain "\n"]
close $file
