# Slice views for the top: abstract LEF and the Liberty of one corner

source $::env(FLOW_SETTINGS)
set corners [list $::env(VIEW_CORNER)]

# The functional SDC is read without its port drivers, because the timing
# model would otherwise count the clock port's driver into every arc.
set ::env(NO_PORT_DRIVERS) 1
source flow/common.tcl

set views $::env(VIEW_DIR)
file mkdir $views

# These views come from the placed slice with ideal clocks and placement
# parasitics, so their clock insertion delay is zero and no routed wire is in
# them. They are estimates for the top's placement, and are written again
# from the slice's clock tree and routing.
estimate_parasitics -placement

# Liberty of this corner
# One corner per run: with several loaded, every view takes the slow corner's
# clock to output.
write_timing_model -library_name ${design}_$corners -corner $corners $views/${design}_$corners.lib

# abstract, with the slow corner
if {$corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
