# The router's own commands that the ECO stage on a routed database needs,
# behind procedures of the project, so that the stage scripts in eco/ keep
# to OpenROAD's commands. mk/eco.mk hands this file to the stage as
# ECO_PNR_PROCS.

# Opens the session in which laypnr follows edits to a routed database (the
# first call) and, called again after the edits, takes them into global
# routing. Returns laypnr's one-line account.
proc eco_follow_edits {} {
  return [follow_edits]
}

# Holds a net to a layer range, such as M2-M3, for its routing.
proc eco_net_layers {net layers} {
  set_net_routing -layers $layers $net
}

# The number of wiring faults (opens, dangling wires) that laypnr's check
# finds in the routed database.
proc eco_wiring_faults {} {
  return [check_wiring]
}
