# Copy of the top SPEF with ten times the wire capacitance on the PLL's clock
# and reference nets, for flat-timing-bad
# Usage: tclsh flat_heavy_pll_nets.tcl IN.spef OUT.spef PLL_INSTANCE

lassign $argv source target pll
set factor 10.0
set spef_name [string map {. \\.} $pll]

set in [open $source r]
set out [open $target w]

# Each net is held whole until its end, because its connections, which name
# the PLL pin, come after the header that holds its total.
set pll_id ""
set block {}
set scaled 0
while {[gets $in line] >= 0} {
  if {$pll_id eq "" && [regexp {^(\*\d+) (\S+)$} $line -> id name] && $name eq $spef_name} {
    set pll_id $id
  }
  if {[string match {\*D_NET *} $line]} {
    set block [list $line]
    continue
  }
  if {[llength $block] == 0} {
    puts $out $line
    continue
  }
  lappend block $line
  if {$line ne "*END"} continue

  set heavy 0
  foreach entry $block {
    if {$pll_id ne "" && [regexp "^\\*I \\$pll_id:(CLK|REF) " $entry]} {
      set heavy 1
    }
  }
  set section ""
  foreach entry $block {
    if {[regexp {^(\*\S+)} $entry -> keyword]} {
      set section $keyword
    }
    if {$heavy && $section in {*D_NET *CAP} && [regexp {^(\S+ \S+ )(\S+)$} $entry -> head value]} {
      set entry $head[expr {$value * $factor}]
    }
    puts $out $entry
  }
  incr scaled $heavy
  set block {}
}
close $in
close $out

if {$pll_id eq ""} {
  error "$pll is not in $source"
}
if {$scaled != 2} {
  error "expected the CLK and REF nets of $pll, found $scaled"
}
