# Synthesis of one level; the Makefile passes the settings as SYNTH_* variables

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# standard cells at SS
# Flip-flops and clock gates come from RVT alone, so that every register has an
# RVT scan twin for the swap in layout. LVT and SLVT logic is free for speed.
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*] 0]
}
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}

# macros last, since the first library sets the units
foreach lib [split [string trim [expr {[info exists env(SYNTH_MACRO_LIBS)] ? $env(SYNTH_MACRO_LIBS) : ""}]]] {
  if {$lib ne ""} { read_liberty $lib }
}

# DFFHQx4 and DFFLQx4 have no scan twin. Scan cells go in at layout.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers
# Keep every register of the RTL under its own name and polarity, so that the
# equivalence check and the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set blackboxes [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}]
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# instantiated clock gates stay, also those held open
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

# results
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
