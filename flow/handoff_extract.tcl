# Parasitics of one final database at one corner, for the hand-off

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
file mkdir [file dirname $spef]

read_db $::env(FLOW_DB)

# The kit's rules file holds a single model, so every corner is extracted
# from model 0 and the three files carry the same resistance and capacitance.
# The corners differ only in their cell delays.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
