# Hand-off constraints of one mode and corner, with the port budgets' reference
# registers written out

set corner $::env(SDC_CORNER)
set design $::env(SDC_DESIGN)
set sdc_in $::env(SDC_IN)
set sdc_out $::env(SDC_OUT)
file mkdir [file dirname $sdc_out]

# Liberty
# The cells and register files as the layout read them, and the PLL
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [string toupper $corner]
define_corners $corner
set libs [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${corner_tag}_nldm_*.lib]
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
  }
}
lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_32x46.lib $::env(SDC_PLL_LIB)
foreach lib $libs {
  read_liberty -corner $corner $lib
}

read_verilog $::env(SDC_NETLIST)
link_design $design

# parasitics
# The design's own file, then the slice's file once for each copy that the
# table names
read_spef $::env(SDC_SPEF)
if {[info exists ::env(SDC_SPEF_PATHS)]} {
  set file [open $::env(SDC_SPEF_PATHS)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 0 || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2} {
      error "$::env(SDC_SPEF_PATHS): not a line 'INSTANCE CELL': $line"
    }
    lassign $line instance cell
    read_spef -path $instance [file dirname $::env(SDC_SPEF)]/${cell}_$corner.spef
  }
  close $file
}

# reference registers
# The sign-off constraints count port budgets from the mean arrival of the
# clock's registers on this layout, which a helper file of the sign-off
# command finds when the SDC is read. The hand-off SDC must stand alone, so
# we read the constraints once here, at this corner, and write the register
# that the helper chose as a plain -reference_pin.
set ::clock_tree_built 1
read_sdc $sdc_in
set_propagated_clock [all_clocks]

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
puts $file "# Written by flow/handoff_sdc.tcl from $sdc_in for the [string toupper $corner] corner."
puts $file "# Port budgets count from the register below, whose clock arrival is the"
puts $file "# closest to the mean arrival of the clock's registers in the final layout."
foreach line $chosen {
  puts $file $line
}
puts $file ""
foreach line $body {
  puts $file $line
}
close $file
puts "wrote $sdc_out"
