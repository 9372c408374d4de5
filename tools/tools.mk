# Tool commands and the options that every run takes

THREADS := 4

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# synthesis: tools/synth.tcl reads its settings from the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# layout: one script a stage, no start-up file, fixed thread count
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# equivalence of a netlist with the RTL
EQUIV_RUN = tools/equiv.sh

# pictures and DEF reading stay with the open tools
OPENROAD := openroad
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# GDS streamed from DEF, in batch mode
KLAYOUT := klayout
KLAYOUT_RUN = $(KLAYOUT) -zz -r

# the parts of the flow that name the tools, for the stage stamps
TOOL_FILES := tools/tools.mk
