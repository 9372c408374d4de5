# ECO: a write to MALFORMED clears the slice's count (release 1.3)
#
# The RTL and scripts of the frozen design stay as they are. The change is a
# set of patches that are applied to a copy of the RTL and bench under build/.

ECO := $(BUILD)/eco
ECO_NAME := malformed_clear
ECO_RTL_PATCH := eco/$(ECO_NAME)/rtl.patch
ECO_BENCH_PATCH := eco/$(ECO_NAME)/bench.patch
ECO_SOURCE := $(ECO)/source
ECO_RELEASE_BENCH := $(ECO)/release_bench
ECO_SOURCE_FILES := $(sort $(wildcard rtl/*.sv) $(shell find tb -type f))

# The layouts that the project's own checks and the hand-off read: those of
# the ECO. The frozen design's layouts stay in build/rack_slice and
# build/rack_top.
CHECKED_SLICE = $(SLICE_ECO)
CHECKED_TOP = $(TOP_ECO)
CHECKED_TOP_VIEWS = $(CHECKED_SLICE)/views/rack_slice.lef $(PLL_LEF)

.PHONY: eco-source eco-release-bench
eco-source: $(ECO_SOURCE)/done
eco-release-bench: $(ECO_RELEASE_BENCH)/done

# $(call eco_copy,folder,patches): rtl/ and tb/ copied and patched
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(2); do patch -p1 -s -d $(1) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $(1)/done
endef

# the patched design and bench
$(ECO)/stamps/source.sha256: $(ECO_SOURCE_FILES) $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) FORCE
	$(stamp)

$(ECO_SOURCE)/done: $(ECO)/stamps/source.sha256
	$(call eco_copy,$(ECO_SOURCE),$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH))

# the new bench on the RTL of the frozen design
$(ECO)/stamps/release_bench.sha256: $(ECO_SOURCE_FILES) $(ECO_BENCH_PATCH) FORCE
	$(stamp)

$(ECO_RELEASE_BENCH)/done: $(ECO)/stamps/release_bench.sha256
	$(call eco_copy,$(ECO_RELEASE_BENCH),$(ECO_BENCH_PATCH))

# synthesis of the patched RTL: the reference of the equivalence check, and
# the netlist that shows which cones change
SLICE_ECO := $(BUILD)/rack_slice_eco
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))

.PHONY: eco-synth-slice
eco-synth-slice: $(SLICE_ECO)/synth/rack_slice.v

$(SLICE_ECO)/stamps/synth.sha256: $(ECO_SOURCE)/done $(RTL) $(ECO_RTL_PATCH) $(SLICE_SDC) $(MACRO_LIBS) tools/synth.tcl \
  $(TOOL_FILES) FORCE
	$(stamp)

$(SLICE_ECO)/synth/rack_slice.v: $(SLICE_ECO)/stamps/synth.sha256
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(SLICE_SDC) $(@D)/rack_slice.sdc
	$(call run,$(SLICE_ECO)/logs/0_synth.log,SYNTH_TOP=rack_slice SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(@D)/rack_slice.sdc \
	  SYNTH_OUT=$(@D) SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_THREADS=$(THREADS) $(SYNTH_RUN))

# Which register cones the change touches: the patched netlist against the
# RTL of release 1.2. The comparison must fail, and only at the count's
# registers.
.PHONY: eco-cones
eco-cones: $(SLICE_ECO)/synth/rack_slice.v
	-$(call run,$(ECO)/cones/equiv.log,EQUIV_LIBS="$(STD_LIBS_SS)" EQUIV_MACRO_LIBS="$(MACRO_LIBS)" \
	  EQUIV_CLOCKS=clk EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE_PORTS=scan_out THREADS=$(THREADS) \
	  $(EQUIV_RUN) rack_slice $(SLICE_ECO)/synth/rack_slice.v $(SLICE_ECO)/synth/stages $(ECO)/cones $(RTL))
	python3 tools/equiv_diff.py $(ECO)/cones/report.json 'u_config_unit.malformed_count*' | tee $(ECO)/cones/registers.txt

# The ECO stage on the slice's final database of release 1.2: spare gates
# wired into the count's reset and the changed nets routed. It writes the
# final database, DEF, netlist and parasitics of the ECO.
SLICE_ECO_FINAL := $(SLICE_ECO)/final
SLICE_ECO_VIEWS := $(SLICE_ECO)/views
ECO_PNR_PROCS := tools/pnr_eco.tcl
ECO_STAGE := eco/$(ECO_NAME)/slice.tcl eco/$(ECO_NAME)/slice_logic.tcl flow/eco_common.tcl $(ECO_PNR_PROCS) \
  $(SLICE_TIMING) $(SLICE_FLOW)

.PHONY: eco-slice-layout eco-views-slice eco-top-layout eco-layouts
eco-slice-layout: $(SLICE_ECO_FINAL)/rack_slice.gds
eco-views-slice: $(SLICE_ECO_VIEWS)/rack_slice.lef $(SLICE_ECO_VIEWS)/rack_slice.gds \
  $(foreach corner,$(SLICE_CORNERS),$(SLICE_ECO_VIEWS)/rack_slice_$(corner).lib)

$(SLICE_ECO)/stamps/eco.sha256: $(SLICE)/5_final.odb $(SLICE_FINAL)/rack_slice.spef $(SLICE_FINAL)/rack_slice.def \
  scripts/def_wires.py $(ECO_STAGE) FORCE
	$(stamp)

$(SLICE_ECO)/5_final.odb: $(SLICE_ECO)/stamps/eco.sha256
	mkdir -p $(SLICE_ECO)/reports
	$(call run,$(SLICE_ECO)/logs/5_eco.log,$(SLICE_ENV) FLOW_DB=$(SLICE)/5_final.odb ECO_BUILD=$(SLICE_ECO) \
	  ECO_SPEF=$(SLICE_FINAL)/rack_slice.spef ECO_PNR_PROCS=$(ECO_PNR_PROCS) $(PNR_RUN) eco/$(ECO_NAME)/slice.tcl)
	python3 scripts/def_wires.py $(SLICE_FINAL)/rack_slice.def $(SLICE_ECO_FINAL)/rack_slice.def \
	  > $(SLICE_ECO)/reports/eco_wires.txt

$(SLICE_ECO_FINAL)/rack_slice.def $(SLICE_ECO_FINAL)/rack_slice.v $(SLICE_ECO_FINAL)/rack_slice.spef: \
  $(SLICE_ECO)/5_final.odb ;

$(SLICE_ECO)/stamps/stream.sha256: $(SLICE_ECO_FINAL)/rack_slice.def flow/stream.py $(TOOL_FILES) FORCE
	$(stamp)

$(SLICE_ECO_FINAL)/rack_slice.gds: $(SLICE_ECO)/stamps/stream.sha256
	$(call run,$(SLICE_ECO)/logs/5_stream.log,STREAM_DESIGN=rack_slice STREAM_DEF=$(SLICE_ECO_FINAL)/rack_slice.def \
	  STREAM_GDS=$@ $(KLAYOUT_RUN) flow/stream.py)

# views of the ECO for the top, each corner its own run
$(SLICE_ECO)/stamps/views.sha256: $(SLICE_ECO)/5_final.odb $(SLICE_ECO_FINAL)/rack_slice.spef flow/slice_views.tcl \
  $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE_ECO_VIEWS)/rack_slice_%.lib: $(SLICE_ECO)/stamps/views.sha256
	$(call run,$(SLICE_ECO)/logs/6_views_$*.log,$(SLICE_ENV) FLOW_DB=$(SLICE_ECO)/5_final.odb VIEW_CORNER=$* \
	  VIEW_SPEF=$(SLICE_ECO_FINAL)/rack_slice.spef VIEW_DIR=$(SLICE_ECO_VIEWS) $(PNR_RUN) flow/slice_views.tcl)

$(SLICE_ECO_VIEWS)/rack_slice.lef: $(SLICE_ECO_VIEWS)/rack_slice_ss.lib ;

$(SLICE_ECO_VIEWS)/rack_slice.gds: $(SLICE_ECO_FINAL)/rack_slice.gds
	mkdir -p $(@D)
	cp $< $@

# The top keeps the whole of its layout of release 1.2. Its database, DEF,
# netlist and parasitics are copied, and its GDS is merged again with the
# slice of the ECO.
TOP_ECO := $(BUILD)/rack_top_eco
TOP_ECO_FINAL := $(TOP_ECO)/final
TOP_ECO_COPIES := $(TOP_ECO)/5_final.odb $(TOP_ECO_FINAL)/rack_top.def $(TOP_ECO_FINAL)/rack_top.v \
  $(TOP_ECO_FINAL)/rack_top.spef

eco-top-layout: $(TOP_ECO_FINAL)/rack_top.gds
eco-layouts: eco-slice-layout eco-views-slice eco-top-layout

$(TOP_ECO)/stamps/copies.sha256: $(TOP)/5_final.odb $(TOP_FINAL)/rack_top.def $(TOP_FINAL)/rack_top.v \
  $(TOP_FINAL)/rack_top.spef FORCE
	$(stamp)

$(TOP_ECO)/5_final.odb: $(TOP_ECO)/stamps/copies.sha256
	mkdir -p $(TOP_ECO_FINAL)
	cp $(TOP)/5_final.odb $(TOP_ECO)/5_final.odb
	cp $(TOP_FINAL)/rack_top.def $(TOP_FINAL)/rack_top.v $(TOP_FINAL)/rack_top.spef $(TOP_ECO_FINAL)/

$(TOP_ECO_FINAL)/rack_top.def $(TOP_ECO_FINAL)/rack_top.v $(TOP_ECO_FINAL)/rack_top.spef: $(TOP_ECO)/5_final.odb ;

$(TOP_ECO)/stamps/stream.sha256: $(TOP_ECO_FINAL)/rack_top.def $(SLICE_ECO_VIEWS)/rack_slice.gds \
  $(SLICE_ECO_VIEWS)/rack_slice.lef flow/top_stream.py $(TOOL_FILES) FORCE
	$(stamp)

$(TOP_ECO_FINAL)/rack_top.gds: $(TOP_ECO)/stamps/stream.sha256
	$(call run,$(TOP_ECO)/logs/5_stream.log,STREAM_DEF=$(TOP_ECO_FINAL)/rack_top.def STREAM_GDS=$@ \
	  STREAM_VIEWS="$(SLICE_ECO_VIEWS)/rack_slice.lef $(PLL_LEF)" STREAM_SLICE_GDS=$(SLICE_ECO_VIEWS)/rack_slice.gds \
	  $(KLAYOUT_RUN) flow/top_stream.py)

# The ECO's whole sign-off runs, with the feed points and supply sources
# compared as for the frozen design. The slice's run stays in
# build/signoff/rack_slice.eco, where the top's run reads its report. Each
# level may take flags of its own.
SIGNOFF_SLICE_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_TOP_FLAGS ?= $(SIGNOFF_FLAGS)
.PHONY: signoff-eco-slice signoff-eco-top
signoff-eco-slice: $(SLICE_ECO_FINAL)/rack_slice.gds eco-views-slice $(TOP_ECO_FINAL)/rack_top.def $(ECO_SOURCE)/done \
  $(SLICE_ECO)/synth/rack_slice.v
	@mkdir -p $(BUILD)/signoff
	python3 scripts/feed_points.py $(TOP_ECO_FINAL)/rack_top.def $(SLICE_ECO_FINAL)/rack_slice.def \
	  > $(BUILD)/signoff/rack_slice.eco.feed.toml
	cmp $(BUILD)/signoff/rack_slice.eco.feed.toml signoff/rack_slice.feed.toml
	signoff run signoff/rack_slice.eco.toml $(SIGNOFF_SLICE_FLAGS) -j $(SIGNOFF_FULL_JOBS) > $(BUILD)/signoff/rack_slice.eco.txt 2>&1; \
	  tail -n 40 $(BUILD)/signoff/rack_slice.eco.txt
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/rack_slice.eco.txt

signoff-eco-top: $(TOP_ECO_FINAL)/rack_top.gds $(ECO_SOURCE)/done
	@mkdir -p $(BUILD)/signoff
	python3 scripts/bump_sources.py $(TOP_ECO_FINAL)/rack_top.def flow/top_settings.tcl $(PLL_LEF) \
	  > $(BUILD)/signoff/rack_top.eco.sources.toml
	cmp $(BUILD)/signoff/rack_top.eco.sources.toml signoff/rack_top.sources.toml
	signoff run signoff/rack_top.eco.toml $(SIGNOFF_TOP_FLAGS) -j $(SIGNOFF_FULL_JOBS) > $(BUILD)/signoff/rack_top.eco.txt 2>&1; \
	  tail -n 60 $(BUILD)/signoff/rack_top.eco.txt
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/rack_top.eco.txt

# CI: lock, design and bench on the ECO's configurations
.PHONY: signoff-eco-bench
signoff-eco-bench: $(ECO_SOURCE)/done
	signoff run signoff/rack_slice.eco.toml --only lock,design,bench --out $(BUILD)/ci/slice-eco -j $(SIGNOFF_JOBS)
	signoff run signoff/rack_top.eco.toml --only lock,design,bench --out $(BUILD)/ci/top-eco -j $(SIGNOFF_JOBS)

# The top keeps the whole of its layout, so the top's ECO configuration has
# no [frozen] table and no goals on cell changes. This check holds the ECO top's database,
# DEF, netlist and parasitics to release 1.2's byte for byte, and its bad
# case sees it fail on a DEF with one cell moved.
TOP_ECO_KEPT := 5_final.odb final/rack_top.def final/rack_top.v final/rack_top.spef
TOP_ECO_BAD := $(ECO)/top_frozen_bad

.PHONY: top-eco-frozen top-eco-frozen-bad
top-eco-frozen: $(TOP_ECO)/5_final.odb
	scripts/same_files.sh $(TOP) $(TOP_ECO) $(TOP_ECO_KEPT)

top-eco-frozen-bad: $(TOP_ECO)/5_final.odb
	@rm -rf $(TOP_ECO_BAD)
	@mkdir -p $(TOP_ECO_BAD)/final
	@cp $(TOP_ECO)/5_final.odb $(TOP_ECO_BAD)/
	@cp $(TOP_ECO_FINAL)/rack_top.v $(TOP_ECO_FINAL)/rack_top.spef $(TOP_ECO_BAD)/final/
	@awk '!moved && / \+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\+ PLACED \( [0-9]+ /, "+ PLACED ( 0 "); moved = 1 } { print }' \
	  $(TOP_ECO_FINAL)/rack_top.def > $(TOP_ECO_BAD)/final/rack_top.def
	@if scripts/same_files.sh $(TOP) $(TOP_ECO_BAD) $(TOP_ECO_KEPT) > $(TOP_ECO_BAD)/result.txt 2>&1; then \
	  cat $(TOP_ECO_BAD)/result.txt; echo "the check passed a top with a moved cell"; exit 1; \
	fi
	@grep -x "differs: final/rack_top.def" $(TOP_ECO_BAD)/result.txt
	@test "$$(grep -c '^same: ' $(TOP_ECO_BAD)/result.txt)" = 3
	@echo "the check caught the moved cell"
