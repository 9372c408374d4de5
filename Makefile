# Nailsea-RACK: synthesis, layout stages, checks and CI

include tools/tools.mk
include tools/checks.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM

RTL := rtl/rack_pkg.sv $(filter-out rtl/rack_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_32x46.lib
STD_LIBS_SS := $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib) \
  $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

.DELETE_ON_ERROR:
.PHONY: all FORCE synth-slice floorplan-slice place-slice cts-slice route-slice finish-slice views-slice \
  picture-slice equiv-slice early-slice \
  synth-top early-top check-floorplan check-floorplan-bad signoff-slice signoff-top signoff-levels \
  signoff-full-slice signoff-full-top layouts bump-sources-bad signoff model test ci clean

all: place-slice synth-top

# Stage stamps: a stage is redone when the content of its inputs changes. The
# stamp holds a hash of the inputs and is rewritten only when that hash moves,
# so new file dates alone (a fresh checkout) redo nothing. make signoff runs
# two makes side by side that both look at every stamp, so each writes its own
# temporary file.
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(filter-out FORCE,$^) | sha256sum > $$new && \
	  if cmp -s $$new $@; then rm -f $$new; else chmod 644 $$new && mv $$new $@; fi
endef

# $(call run,log,command): run a step into its log, with its time
define run
	@mkdir -p $(dir $(1))
	@echo "$(notdir $(basename $(1))): running"; start=$$(date +%s); \
	if $(2) > $(1) 2>&1; then \
	  echo "$(notdir $(basename $(1))): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(1); echo "$(notdir $(basename $(1))): FAILED after $$(( $$(date +%s) - start )) s, see $(1)"; exit 1; \
	fi
endef

FORCE:

# The sign-off command's own parallel jobs; its results do not depend on them.
SIGNOFF_JOBS ?= 12

# slice

SLICE := $(BUILD)/rack_slice
SLICE_SDC := constraints/rack_slice.func.sdc
SLICE_FLOW := flow/common.tcl flow/slice_settings.tcl flow/scan.tcl $(TOOL_FILES)
SLICE_ENV := FLOW_DESIGN=rack_slice FLOW_BUILD=$(SLICE) FLOW_SETTINGS=flow/slice_settings.tcl \
  FLOW_SDC=$(SLICE)/synth/rack_slice.sdc

synth-slice: $(SLICE)/synth/rack_slice.v
floorplan-slice: $(SLICE)/1_floorplan.odb
place-slice: $(SLICE)/2_place.odb
picture-slice: $(SLICE)/reports/2_place.png
equiv-slice: $(SLICE)/equiv/passed

$(SLICE)/stamps/synth.sha256: $(RTL) $(SLICE_SDC) $(MACRO_LIBS) tools/synth.tcl $(TOOL_FILES) FORCE
	$(stamp)

$(SLICE)/synth/rack_slice.v: $(SLICE)/stamps/synth.sha256
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(SLICE_SDC) $(@D)/rack_slice.sdc
	$(call run,$(SLICE)/logs/0_synth.log,SYNTH_TOP=rack_slice SYNTH_RTL="$(RTL)" SYNTH_SDC=$(@D)/rack_slice.sdc \
	  SYNTH_OUT=$(@D) SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_THREADS=$(THREADS) $(SYNTH_RUN))

$(SLICE)/stamps/floorplan.sha256: $(SLICE)/synth/rack_slice.v flow/floorplan.tcl $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE)/1_floorplan.odb: $(SLICE)/stamps/floorplan.sha256
	mkdir -p $(SLICE)/reports
	$(call run,$(SLICE)/logs/1_floorplan.log,$(SLICE_ENV) FLOW_NETLIST=$(SLICE)/synth/rack_slice.v \
	  $(PNR_RUN) flow/floorplan.tcl)

$(SLICE)/stamps/place.sha256: $(SLICE)/1_floorplan.odb flow/place.tcl flow/spares.tcl $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE)/2_place.odb: $(SLICE)/stamps/place.sha256
	mkdir -p $(SLICE)/reports
	$(call run,$(SLICE)/logs/2_place.log,$(SLICE_ENV) FLOW_DB=$(SLICE)/1_floorplan.odb $(PNR_RUN) flow/place.tcl)

$(SLICE)/2_place.def $(SLICE)/2_place.v: $(SLICE)/2_place.odb ;

# clock tree, routing and finish: both corners from the tree on
SLICE_TIMING := flow/summary.tcl flow/spares.tcl

cts-slice: $(SLICE)/3_cts.odb
route-slice: $(SLICE)/4_route.odb
eco-slice: $(SLICE)/4_eco.odb
finish-slice: $(SLICE)/final/rack_slice.gds

$(SLICE)/stamps/cts.sha256: $(SLICE)/2_place.odb flow/cts.tcl $(SLICE_TIMING) $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE)/3_cts.odb: $(SLICE)/stamps/cts.sha256
	$(call run,$(SLICE)/logs/3_cts.log,$(SLICE_ENV) FLOW_DB=$(SLICE)/2_place.odb $(PNR_RUN) flow/cts.tcl)

$(SLICE)/stamps/route.sha256: $(SLICE)/3_cts.odb flow/route.tcl $(SLICE_TIMING) $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE)/4_route.odb: $(SLICE)/stamps/route.sha256
	$(call run,$(SLICE)/logs/4_route.log,$(SLICE_ENV) FLOW_DB=$(SLICE)/3_cts.odb $(PNR_RUN) flow/route.tcl)

# ECO on the routed database: repair on extracted parasitics, changed nets rerouted
.PHONY: eco-slice

$(SLICE)/stamps/eco.sha256: $(SLICE)/4_route.odb flow/eco.tcl flow/eco_common.tcl $(SLICE_TIMING) $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE)/4_eco.odb: $(SLICE)/stamps/eco.sha256
	$(call run,$(SLICE)/logs/4_eco.log,$(SLICE_ENV) FLOW_DB=$(SLICE)/4_route.odb $(PNR_RUN) flow/eco.tcl)

# finish: database, DEF, netlist and parasitics, then the GDS streamed from the DEF
SLICE_FINAL := $(SLICE)/final

$(SLICE)/stamps/finish.sha256: $(SLICE)/4_eco.odb flow/finish.tcl $(SLICE_TIMING) $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE)/5_final.odb: $(SLICE)/stamps/finish.sha256
	$(call run,$(SLICE)/logs/5_finish.log,$(SLICE_ENV) FLOW_DB=$(SLICE)/4_eco.odb $(PNR_RUN) flow/finish.tcl)

$(SLICE_FINAL)/rack_slice.def $(SLICE_FINAL)/rack_slice.v $(SLICE_FINAL)/rack_slice.spef: $(SLICE)/5_final.odb ;

$(SLICE)/stamps/stream.sha256: $(SLICE_FINAL)/rack_slice.def flow/stream.py $(TOOL_FILES) FORCE
	$(stamp)

$(SLICE_FINAL)/rack_slice.gds: $(SLICE)/stamps/stream.sha256
	$(call run,$(SLICE)/logs/5_stream.log,STREAM_DESIGN=rack_slice STREAM_DEF=$(SLICE_FINAL)/rack_slice.def \
	  STREAM_GDS=$@ $(KLAYOUT_RUN) flow/stream.py)

# views for the top, from the final database and its parasitics: abstract,
# GDS and one Liberty a corner, each corner its own run
SLICE_VIEWS := $(SLICE)/views
SLICE_CORNERS := ss tt ff

views-slice: $(SLICE_VIEWS)/rack_slice.lef $(SLICE_VIEWS)/rack_slice.gds \
  $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/rack_slice_$(corner).lib)

$(SLICE)/stamps/views.sha256: $(SLICE)/5_final.odb $(SLICE_FINAL)/rack_slice.spef flow/slice_views.tcl \
  $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE_VIEWS)/rack_slice_%.lib: $(SLICE)/stamps/views.sha256
	$(call run,$(SLICE)/logs/6_views_$*.log,$(SLICE_ENV) FLOW_DB=$(SLICE)/5_final.odb VIEW_CORNER=$* \
	  VIEW_SPEF=$(SLICE_FINAL)/rack_slice.spef VIEW_DIR=$(SLICE_VIEWS) $(PNR_RUN) flow/slice_views.tcl)

$(SLICE_VIEWS)/rack_slice.lef: $(SLICE_VIEWS)/rack_slice_ss.lib ;

$(SLICE_VIEWS)/rack_slice.gds: $(SLICE_FINAL)/rack_slice.gds
	mkdir -p $(@D)
	cp $< $@

# routed slice for the README
.PHONY: picture-slice-routed
picture-slice-routed: $(SLICE)/reports/5_final.png

$(SLICE)/stamps/picture_routed.sha256: $(SLICE_FINAL)/rack_slice.def flow/picture.tcl FORCE
	$(stamp)

$(SLICE)/reports/5_final.png: $(SLICE)/stamps/picture_routed.sha256
	$(call run,$(SLICE)/logs/5_final_picture.log,PICTURE_DEF=$(SLICE_FINAL)/rack_slice.def PICTURE_PNG=$@ PICTURE_WIDTH=700 \
	  $(OPENROAD_RUN) flow/picture.tcl)

$(SLICE)/stamps/picture.sha256: $(SLICE)/2_place.def flow/picture.tcl FORCE
	$(stamp)

$(SLICE)/reports/2_place.png: $(SLICE)/stamps/picture.sha256
	$(call run,$(SLICE)/logs/2_place_picture.log,PICTURE_DEF=$(SLICE)/2_place.def PICTURE_PNG=$@ \
	  $(OPENROAD_RUN) flow/picture.tcl)

# equivalence of the placed netlist, scan held off, with the RTL
$(SLICE)/stamps/equiv.sha256: $(SLICE)/2_place.v $(RTL) tools/equiv.sh $(TOOL_FILES) FORCE
	$(stamp)

$(SLICE)/equiv/passed: $(SLICE)/stamps/equiv.sha256
	rm -f $@
	$(call run,$(SLICE)/logs/3_equiv.log,EQUIV_LIBS="$(STD_LIBS_SS)" EQUIV_MACRO_LIBS="$(MACRO_LIBS)" \
	  EQUIV_CLOCKS=clk EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE_PORTS=scan_out THREADS=$(THREADS) \
	  $(EQUIV_RUN) rack_slice $(SLICE)/2_place.v $(SLICE)/synth/stages $(SLICE)/equiv $(RTL))
	touch $@

early-slice: $(SLICE)/2_place.def
	signoff run signoff/rack_slice.toml --early $(SLICE)/2_place.def --out $(BUILD)/ci/slice-early -j $(THREADS)

# top

TOP := $(BUILD)/rack_top
TOP_SDC := constraints/rack_top.func.sdc
PLL_LIB := ip/rack_pll/rack_pll_ss.lib
TOP_MACRO_LIBS := $(MACRO_LIBS) $(PLL_LIB) $(SLICE_VIEWS)/rack_slice_ss.lib

synth-top: $(TOP)/synth/rack_top.v

$(TOP)/stamps/synth.sha256: $(RTL) $(TOP_SDC) $(TOP_MACRO_LIBS) tools/synth.tcl $(TOOL_FILES) FORCE
	$(stamp)

$(TOP)/synth/rack_top.v: $(TOP)/stamps/synth.sha256
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(TOP_SDC) $(@D)/rack_top.sdc
	$(call run,$(TOP)/logs/0_synth.log,SYNTH_TOP=rack_top SYNTH_RTL="$(RTL)" SYNTH_SDC=$(@D)/rack_top.sdc \
	  SYNTH_OUT=$(@D) SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_THREADS=$(THREADS) $(SYNTH_RUN))

early-top: $(TOP)/synth/rack_top.v views-slice
	signoff run signoff/rack_top.toml --early $(TOP)/synth/rack_top.v --out $(BUILD)/ci/top-early -j $(THREADS)

# layout stages of the top
-include flow/top.mk

# the layouts that the project's own checks and the hand-off read
CHECKED_SLICE = $(SLICE)
CHECKED_TOP = $(TOP)
CHECKED_TOP_VIEWS = $(SLICE_VIEWS)/rack_slice.lef $(PLL_LEF)

# the project's own checks
-include $(sort $(wildcard mk/*.mk))

# checks

check-floorplan: $(SLICE)/2_place.def $(SLICE)/1_floorplan.def
	python3 scripts/check_floorplan.py --def $(SLICE)/2_place.def --floorplan-def $(SLICE)/1_floorplan.def \
	  --settings flow/slice_settings.tcl

# The check must catch a pin on the wrong edge and a floorplanned netlist over
# the utilization target: this target passes only when the check fails on
# each case, and for that reason alone.
check-floorplan-bad:
	@mkdir -p $(BUILD)/ci
	@if python3 scripts/check_floorplan.py --def tests/cases/slice_pin_east.def \
	    --settings flow/slice_settings.tcl --only pins > $(BUILD)/ci/check_floorplan_bad.txt 2>&1; then \
	  cat $(BUILD)/ci/check_floorplan_bad.txt; echo "the check passed a pin on the east edge"; exit 1; \
	fi
	@grep "^FAIL pins" $(BUILD)/ci/check_floorplan_bad.txt
	@echo "the check caught the pin on the east edge"
	@if python3 scripts/check_floorplan.py --def tests/cases/slice_placed_frozen.def \
	    --floorplan-def tests/cases/slice_floorplan_over.def --settings flow/slice_settings.tcl \
	    --only utilization > $(BUILD)/ci/check_floorplan_bad_utilization.txt 2>&1; then \
	  cat $(BUILD)/ci/check_floorplan_bad_utilization.txt; echo "the check passed a netlist over 53%"; exit 1; \
	fi
	@grep "^FAIL utilization: the floorplanned netlist takes 53.22% of the core, over the 53% target" \
	  $(BUILD)/ci/check_floorplan_bad_utilization.txt
	@if grep -v "over the 53% target" $(BUILD)/ci/check_floorplan_bad_utilization.txt | grep "^FAIL"; then \
	  echo "the check failed the utilization case for another reason too"; exit 1; \
	fi
	@echo "the check caught the netlist over 53%"

signoff-slice:
	signoff run signoff/rack_slice.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/slice -j $(SIGNOFF_JOBS)

signoff-top:
	signoff run signoff/rack_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/top -j $(SIGNOFF_JOBS)

# both levels side by side, since the mutant runs take most of CI's time
signoff-levels:
	$(MAKE) --no-print-directory -j2 signoff-slice signoff-top SIGNOFF_JOBS=7

# Each level run whole by the sign-off command. The slice's run stays in
# build/signoff/rack_slice, where the top's run looks for it.
# The slice's feed points come from where the top's straps cross its own,
# so the committed list must match the routed top.
signoff-full-slice: $(SLICE_FINAL)/rack_slice.gds views-slice $(TOP_FINAL)/rack_top.def
	@mkdir -p $(BUILD)/signoff
	python3 scripts/feed_points.py $(TOP_FINAL)/rack_top.def $(SLICE_FINAL)/rack_slice.def \
	  > $(BUILD)/signoff/rack_slice.feed.toml
	cmp $(BUILD)/signoff/rack_slice.feed.toml signoff/rack_slice.feed.toml
	signoff run signoff/rack_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_FULL_JOBS) > $(BUILD)/signoff/rack_slice.txt 2>&1; \
	  tail -n 40 $(BUILD)/signoff/rack_slice.txt
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/rack_slice.txt

# The top's supply sources are the bump plan placed on the routed M7 straps,
# so the committed list must match the routed top too.
signoff-full-top: $(TOP_FINAL)/rack_top.gds
	@mkdir -p $(BUILD)/signoff
	python3 scripts/bump_sources.py $(TOP_FINAL)/rack_top.def flow/top_settings.tcl $(PLL_LEF) \
	  > $(BUILD)/signoff/rack_top.sources.toml
	cmp $(BUILD)/signoff/rack_top.sources.toml signoff/rack_top.sources.toml
	signoff run signoff/rack_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_FULL_JOBS) > $(BUILD)/signoff/rack_top.txt 2>&1; \
	  tail -n 60 $(BUILD)/signoff/rack_top.txt
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/rack_top.txt

# The generator must refuse a top DEF cut off in its supply nets: this target
# passes only when it fails on that case, and for that reason.
bump-sources-bad:
	@mkdir -p $(BUILD)/signoff
	@if python3 scripts/bump_sources.py tests/cases/bump_truncated.def flow/top_settings.tcl $(PLL_LEF) \
	    > $(BUILD)/signoff/bump_sources_bad.txt 2>&1; then \
	  cat $(BUILD)/signoff/bump_sources_bad.txt; echo "the generator wrote sources from a truncated DEF"; exit 1; \
	fi
	@grep "^bump_sources: tests/cases/bump_truncated.def: no line like END DESIGN" $(BUILD)/signoff/bump_sources_bad.txt
	@echo "the generator refused the truncated DEF"

# every level to GDS with the slice's views, before any check reads them
layouts: $(SLICE_FINAL)/rack_slice.gds views-slice $(TOP_FINAL)/rack_top.gds

# Sign-off: every level rebuilt to GDS from a clean checkout, each level run
# whole by the sign-off command, and the project's own checks on the same
# layouts. A level is signed off only on SIGNOFF PASS. The whole runs take
# most of an hour each and the own checks over an hour in all, so the two
# streams run side by side once the layouts stand. The slice's run comes
# before the top's, whose levels check reads its report.
SIGNOFF_FULL_JOBS ?= 10
# --release for the release runs, where nothing may stay open
SIGNOFF_FLAGS ?=
SIGNOFF_LEVEL_CHECKS := signoff-full-slice signoff-full-top
SIGNOFF_OWN_CHECKS := bump-sources-bad flat-timing flat-timing-bad handoff-check:flat-timing handoff-check-bad \
  scan-shift scan-shift-bad reset-xcheck \
  reset-xcheck-bad check-layout check-layout-bad idle-power idle-power-bad

signoff:
	@mkdir -p $(BUILD)/signoff
	@scripts/run_checks.sh $(BUILD)/signoff/logs layouts
	@scripts/run_checks.sh $(BUILD)/signoff/logs $(SIGNOFF_LEVEL_CHECKS) > $(BUILD)/signoff/levels.txt 2>&1 & \
	  levels_job=$$!; \
	  CHECK_JOBS=2 scripts/run_checks.sh $(BUILD)/signoff/logs $(SIGNOFF_OWN_CHECKS) > $(BUILD)/signoff/own.txt 2>&1; \
	  own=$$?; wait $$levels_job; levels=$$?; \
	  cat $(BUILD)/signoff/levels.txt $(BUILD)/signoff/own.txt; [ $$own -eq 0 ] && [ $$levels -eq 0 ]

# CI: each check is a make target; a check whose input failed is not run and
# counts as failed
CHECKS := signoff-levels release-tests place-slice equiv-slice:place-slice early-slice:place-slice \
  check-floorplan:place-slice check-floorplan-bad synth-top early-top:synth-top

test:
	@mkdir -p $(BUILD)/ci
	@scripts/run_checks.sh $(BUILD)/ci/logs $(CHECKS)

ci:
	.ci/run

# reference models
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	model/run.sh
endif

clean:
	rm -rf $(SLICE) $(TOP) $(BUILD)/ci
