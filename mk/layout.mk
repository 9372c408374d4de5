# Layout targets of both routed levels that sign-off does not measure

LAYOUT_CHECKS := $(BUILD)/layout_checks
comma := ,

# The utilization target is held on the floorplanned netlist, which the
# floorplan stage keeps only in its database.
$(SLICE)/stamps/floorplan_def.sha256: $(SLICE)/1_floorplan.odb scripts/write_def.tcl $(TOOL_FILES) FORCE
	$(stamp)

$(SLICE)/1_floorplan.def: $(SLICE)/stamps/floorplan_def.sha256
	$(call run,$(SLICE)/logs/1_floorplan_def.log,FLOW_DB=$(SLICE)/1_floorplan.odb DEF_OUT=$@ \
	  $(PNR_RUN) scripts/write_def.tcl)

check-layout: $(CHECKED_SLICE)/final/rack_slice.def $(SLICE)/1_floorplan.def $(CHECKED_TOP)/final/rack_top.def \
  $(CHECKED_SLICE)/views/rack_slice.lef
	@mkdir -p $(LAYOUT_CHECKS)
	@python3 scripts/check_layout.py --slice-def $(CHECKED_SLICE)/final/rack_slice.def --top-def $(CHECKED_TOP)/final/rack_top.def \
	  --floorplan-def $(SLICE)/1_floorplan.def --slice-lef $(CHECKED_SLICE)/views/rack_slice.lef \
	  > $(LAYOUT_CHECKS)/check_layout.txt 2>&1; \
	  status=$$?; cat $(LAYOUT_CHECKS)/check_layout.txt; exit $$status

# The bad cases stand on a small slice abstract of their own, so this target
# needs no build.
LAYOUT_CASE = python3 scripts/check_layout.py --slice-lef tests/cases/layout_slice.lef

# $(call layout_bad,case,options,expected lines): passes only when the check
# fails on the case and prints every expected line. A comma is written $(comma).
define layout_bad
	@if $(LAYOUT_CASE) $(2) > $(LAYOUT_CHECKS)/bad_$(1).txt 2>&1; then \
	  cat $(LAYOUT_CHECKS)/bad_$(1).txt; echo "the layout check passed the bad case $(1)"; exit 1; \
	fi
	@for line in $(3); do \
	  if ! grep -q -- "$$line" $(LAYOUT_CHECKS)/bad_$(1).txt; then \
	    cat $(LAYOUT_CHECKS)/bad_$(1).txt; echo "bad case $(1) printed no line like '$$line'"; exit 1; \
	  fi; \
	done
	@echo "the layout check caught the bad case $(1)"
endef

.PHONY: check-layout check-layout-bad

check-layout-bad:
	@mkdir -p $(LAYOUT_CHECKS)
	$(call layout_bad,slice,--slice-def tests/cases/layout_slice_bad.def --floorplan-def tests/cases/layout_slice_bad.def \
	  --only slice_outline$(comma)slice_utilization, \
	  '^FAIL slice_outline: ' '^    the long side runs north-south' '^FAIL slice_utilization: 0.00%' \
	  '^    the core is 118.800 x 167.724 um$(comma) not the frozen')
	$(call layout_bad,utilization,--slice-def tests/cases/slice_placed_frozen.def \
	  --floorplan-def tests/cases/slice_floorplan_over.def --only slice_utilization, \
	  '^FAIL slice_utilization: 53.22% ' '^    the floorplanned netlist takes 53.22% of the core$(comma) over the 53% target')
	$(call layout_bad,ring,--top-def tests/cases/layout_top_ring.def \
	  --only pll_ring_cells$(comma)pll_ring_routing$(comma)pll_supplies, \
	  '^FAIL pll_ring_cells: ' '^    TAP_ring (TAPCELL_ASAP7_75t_R) at 180.000 515.000' \
	  '^FAIL pll_ring_routing: 3 shapes' '^    net pll_clk on M6 .* beside its opening' \
	  '^    net spine_bus on M6 .* over the PLL or its ring' \
	  '^FAIL pll_supplies: ' '^    net VDD takes every VDD pin')
	$(call layout_bad,floorplan,--top-def tests/cases/layout_top_floorplan.def \
	  --only die_aspect$(comma)channels$(comma)slice_pairs$(comma)slice_pins$(comma)ports, \
	  '^FAIL die_aspect: .* 1:1.000' '^FAIL channels: widest 13.896 um' \
	  '^    u_slice_4 (N) and u_slice_5 (N) are not mirror images' \
	  '^FAIL slice_pins: 21 of 24' '^    u_slice_4/clk lies 169.800 um off the edge facing the spine' \
	  '^FAIL ports: ' '^    loss_valid is on the east edge' '^    ref_clk is on the south edge')
	$(call layout_bad,slvt,--top-def tests/cases/layout_top_floorplan.def \
	  --slice-def tests/cases/layout_slice_bad.def --only slvt, \
	  '^FAIL slvt: 70.59% SLVT$(comma) 24 of 34 cells')
	$(call layout_bad,truncated,--slice-def tests/cases/layout_truncated.def --only slice_outline, \
	  '^FAIL parse: no END NETS')
