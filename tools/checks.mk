# Simulator command lines of the project's own checks. These stay out of
# tools.mk, whose content is an input of every layout stage.

# Idle power: gate-level workload runs of the routed netlists, zero delay and
# one thread each. SIM_POWER_LIBRARY marks cell models that are never tops, and
# SIM_POWER_WINDOW records the activity under rack_tb.dut from a time in ps to
# the end of the run, as SAIF.
SIM_POWER_RUN = $(SIM) sim -nospecify --seed 1 --threads 1 --build-threads 1 --top rack_tb --top rack_power_stop
SIM_POWER_LIBRARY = $(addprefix -v ,$(1))
SIM_POWER_WINDOW = --activity $(1) --activity-scope rack_tb.dut --activity-from $(2)

# Gate-level simulation of the routed netlists, in four states from X, with
# the cells' timing blocks off
SIM_GATE_RUN = $(SIM) sim -nospecify --timescale 1ns/1ps
