# Slice views for the top: abstract LEF and the Liberty of one corner

source $::env(FLOW_SETTINGS)
set corners [list $::env(VIEW_CORNER)]

# The functional SDC is read without its port drivers, because the timing
# model would otherwise count the clock port's driver into every arc.
set ::env(NO_PORT_DRIVERS) 1
set ::clock_tree_built 1
source flow/common.tcl

set views $::env(VIEW_DIR)
file mkdir $views

# The final database with its extracted parasitics, so the Liberty carries the
# tree's insertion delay and the routed wires of every port path.
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Liberty of this corner
# One corner per run: with several loaded, every view takes the slow corner's
# clock to output.
write_timing_model -library_name ${design}_$corners -corner $corners $views/${design}_$corners.lib

# abstract, with the slow corner
if {$corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
