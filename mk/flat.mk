# Flat timing of both levels with their extracted parasitics

# Constraints of each level, mode and corner with the reference register of
# every port budget written out, from the level's final layout as its own
# sign-off reads it. Flat timing reads the top's, so its port budgets count
# from the same register as the top's sign-off, and the hand-off carries both.
RESOLVED := $(BUILD)/constraints
RESOLVED_CORNERS := ss tt ff
RESOLVED_TOP := $(foreach mode,func shift,$(foreach corner,$(RESOLVED_CORNERS),\
  $(RESOLVED)/rack_top.$(mode).$(corner).sdc))
resolved_mode = $(word 1,$(subst ., ,$*))
resolved_corner = $(word 2,$(subst ., ,$*))

$(RESOLVED)/rack_top.%.sdc: $(CHECKED_TOP)/5_final.odb $(CHECKED_TOP)/final/rack_top.spef constraints/rack_top.func.sdc \
  constraints/rack_top.shift.sdc flow/resolve_sdc.tcl $(TOP_FLOW) \
  $(foreach corner,$(RESOLVED_CORNERS),$(CHECKED_SLICE)/views/rack_slice_$(corner).lib ip/rack_pll/rack_pll_$(corner).lib)
	$(call run,$(RESOLVED)/logs/rack_top.$*.log,$(TOP_ENV) FLOW_VIEWS="$(CHECKED_TOP_VIEWS)" FLOW_SDC=constraints/rack_top.$(resolved_mode).sdc \
	  FLOW_DB=$(CHECKED_TOP)/5_final.odb RESOLVE_CORNER=$(resolved_corner) RESOLVE_SPEF=$(CHECKED_TOP)/final/rack_top.spef \
	  RESOLVE_OUT=$@ $(PNR_RUN) flow/resolve_sdc.tcl)

$(RESOLVED)/rack_slice.%.sdc: $(CHECKED_SLICE)/5_final.odb $(CHECKED_SLICE)/final/rack_slice.spef constraints/rack_slice.func.sdc \
  constraints/rack_slice.shift.sdc flow/resolve_sdc.tcl $(SLICE_FLOW)
	$(call run,$(RESOLVED)/logs/rack_slice.$*.log,$(SLICE_ENV) FLOW_SDC=constraints/rack_slice.$(resolved_mode).sdc \
	  FLOW_DB=$(CHECKED_SLICE)/5_final.odb RESOLVE_CORNER=$(resolved_corner) RESOLVE_SPEF=$(CHECKED_SLICE)/final/rack_slice.spef \
	  RESOLVE_OUT=$@ $(PNR_RUN) flow/resolve_sdc.tcl)

FLAT := $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := ss tt ff
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_LAYOUT := $(CHECKED_SLICE)/final/rack_slice.v $(CHECKED_SLICE)/final/rack_slice.spef $(CHECKED_TOP)/final/rack_top.v \
  $(CHECKED_TOP)/final/rack_top.spef

# figures every session writes, and those of functional mode alone
FLAT_FIGURES := unannotated_nets \
  setup_worst_slack_ps setup_tns_ps setup_violating_endpoints \
  recovery_worst_slack_ps recovery_tns_ps recovery_violating_endpoints \
  hold_worst_slack_ps hold_tns_ps hold_violating_endpoints \
  removal_worst_slack_ps removal_tns_ps removal_violating_endpoints \
  input_max_slack_ps input_min_slack_ps output_max_slack_ps output_min_slack_ps \
  pll_ref_transition_ps
FLAT_FUNC_FIGURES := pll_clock_load_ff cross_slice_skew_ps clk_core_lead_ps
FLAT_EXPECTED := $(foreach session,$(FLAT_SESSIONS),$(foreach figure,$(FLAT_FIGURES) \
  $(if $(filter func_%,$(session)),$(FLAT_FUNC_FIGURES)),$(figure):$(session)))

.PHONY: flat-timing flat-timing-bad

# One session reads a mode and a corner. The bad cases below swap one input.
flat_mode = $(firstword $(subst _, ,$(basename $(notdir $@))))
flat_corner = $(word 2,$(subst _, ,$(basename $(notdir $@))))
flat_slice_netlist = $(CHECKED_SLICE)/final/rack_slice.v
flat_slice_spef = $(CHECKED_SLICE)/final/rack_slice.spef
flat_top_netlist = $(CHECKED_TOP)/final/rack_top.v
flat_top_spef = $(CHECKED_TOP)/final/rack_top.spef
flat_command = FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) FLAT_OUT=$(@D) \
  FLAT_SDC=$(RESOLVED)/rack_top.$(flat_mode).$(flat_corner).sdc FLAT_SLICE_NETLIST=$(flat_slice_netlist) \
  FLAT_SLICE_SPEF=$(flat_slice_spef) FLAT_TOP_NETLIST=$(flat_top_netlist) FLAT_TOP_SPEF=$(flat_top_spef) \
  $(PNR_RUN) scripts/flat_timing.tcl

$(FLAT)/%_figures.txt: scripts/flat_timing.tcl $(FLAT_LAYOUT) $(RESOLVED_TOP) ip/rack_pll/rack_pll_ss.lib \
  ip/rack_pll/rack_pll_tt.lib ip/rack_pll/rack_pll_ff.lib $(TOOL_FILES)
	$(call run,$(FLAT)/logs/$*.log,$(flat_command))

$(FLAT)/summary.txt: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session)_figures.txt)
	cat $^ > $@

# Every expected figure must stand exactly once, parsed and passing.
flat-timing: $(FLAT)/summary.txt
	@awk -v expected="$(FLAT_EXPECTED)" ' \
	  BEGIN { count = split(expected, list, " "); for (i = 1; i <= count; i++) wanted[list[i]] = 1 } \
	  NF != 6 || ($$1 != "PASS" && $$1 != "FAIL") { print "unparsed: " $$0; failed = 1; next } \
	  { key = $$2 ":" $$5 "_" $$6; seen[key]++ } \
	  !(key in wanted) { print "unexpected: " $$0; failed = 1; next } \
	  $$1 != "PASS" { print; failed = 1 } \
	  END { for (key in wanted) if (seen[key] != 1) { print "missing or repeated: " key; failed = 1 } \
	        if (failed) { print "flat timing FAILED"; exit 1 } print "flat timing passed" }' $<

# The checks must catch a slice SPEF without its clock nets, a slow clock into
# one slice copy, extra wire on the PLL's nets, and a slow route to clk_core.
# Each case passes only when its check fails, and for that reason.
FLAT_BAD := $(FLAT)/bad

$(FLAT_BAD)/rack_slice_no_clock_nets.spef: tests/cases/flat_strip_clock_nets.tcl $(CHECKED_SLICE)/final/rack_slice.spef
	mkdir -p $(@D)
	tclsh $< $(CHECKED_SLICE)/final/rack_slice.spef $@ $(FLAT_BAD)/dropped_nets.txt

$(FLAT_BAD)/rack_top_slow_clock.v: tests/cases/flat_slow_slice_clock.tcl $(CHECKED_TOP)/final/rack_top.v
	mkdir -p $(@D)
	tclsh $< $(CHECKED_TOP)/final/rack_top.v $@ $(FLAT_BAD)/slow_slice.txt

$(FLAT_BAD)/rack_top_heavy_pll_nets.spef: tests/cases/flat_heavy_pll_nets.tcl $(CHECKED_TOP)/final/rack_top.spef
	mkdir -p $(@D)
	tclsh $< $(CHECKED_TOP)/final/rack_top.spef $@ u_clocking.u_pll

$(FLAT_BAD)/rack_top_slow_core_chain.v: tests/cases/flat_slow_core_chain.tcl $(CHECKED_TOP)/final/rack_top.v
	mkdir -p $(@D)
	tclsh $< $(CHECKED_TOP)/final/rack_top.v $@ $(FLAT_BAD)/slow_chain.txt

$(FLAT_BAD)/annotation/func_ss_figures.txt: flat_slice_spef = $(FLAT_BAD)/rack_slice_no_clock_nets.spef
$(FLAT_BAD)/annotation/func_ss_figures.txt: $(FLAT_BAD)/rack_slice_no_clock_nets.spef scripts/flat_timing.tcl \
  $(FLAT_LAYOUT) $(RESOLVED_TOP)
	$(call run,$(FLAT_BAD)/logs/annotation.log,$(flat_command))

$(FLAT_BAD)/skew/func_ss_figures.txt: flat_top_netlist = $(FLAT_BAD)/rack_top_slow_clock.v
$(FLAT_BAD)/skew/func_ss_figures.txt: $(FLAT_BAD)/rack_top_slow_clock.v scripts/flat_timing.tcl \
  $(FLAT_LAYOUT) $(RESOLVED_TOP)
	$(call run,$(FLAT_BAD)/logs/skew.log,$(flat_command))

# At the fast corner the real reference transition passes, so the heavy
# reference net is what fails it.
$(FLAT_BAD)/pll/func_ff_figures.txt: flat_top_spef = $(FLAT_BAD)/rack_top_heavy_pll_nets.spef
$(FLAT_BAD)/pll/func_ff_figures.txt: $(FLAT_BAD)/rack_top_heavy_pll_nets.spef scripts/flat_timing.tcl \
  $(FLAT_LAYOUT) $(RESOLVED_TOP)
	$(call run,$(FLAT_BAD)/logs/pll.log,$(flat_command))

$(FLAT_BAD)/lead/func_ss_figures.txt: flat_top_netlist = $(FLAT_BAD)/rack_top_slow_core_chain.v
$(FLAT_BAD)/lead/func_ss_figures.txt: $(FLAT_BAD)/rack_top_slow_core_chain.v scripts/flat_timing.tcl \
  $(FLAT_LAYOUT) $(RESOLVED_TOP)
	$(call run,$(FLAT_BAD)/logs/lead.log,$(flat_command))

flat-timing-bad: $(FLAT_BAD)/annotation/func_ss_figures.txt $(FLAT_BAD)/skew/func_ss_figures.txt \
  $(FLAT_BAD)/pll/func_ff_figures.txt $(FLAT_BAD)/lead/func_ss_figures.txt
	@grep "^FAIL unannotated_nets " $(FLAT_BAD)/annotation/func_ss_figures.txt
	@if ! grep -q " u_slice_[0-9]*/clknet_" $(FLAT_BAD)/annotation/func_ss_unannotated.txt; then \
	  echo "the check did not name the stripped clock nets"; exit 1; \
	fi
	@echo "the check caught the slice clock nets left out of the SPEF"
	@grep "^FAIL cross_slice_skew_ps " $(FLAT_BAD)/skew/func_ss_figures.txt
	@awk -v slow="$$(cat $(FLAT_BAD)/slow_slice.txt)" ' \
	  NR > 1 { mean[$$1] = $$3; if (least == "" || $$3 < least) least = $$3 } \
	  END { if (!(slow in mean) || mean[slow] - least < 100) { print slow " is not the late slice"; exit 1 } }' \
	  $(FLAT_BAD)/skew/func_ss_slices.txt
	@echo "the check caught the slow clock into $$(cat $(FLAT_BAD)/slow_slice.txt)"
	@grep "^FAIL pll_clock_load_ff " $(FLAT_BAD)/pll/func_ff_figures.txt
	@grep "^FAIL pll_ref_transition_ps " $(FLAT_BAD)/pll/func_ff_figures.txt
	@echo "the checks caught the load on the PLL's clock and reference nets"
	@grep "^FAIL clk_core_lead_ps " $(FLAT_BAD)/lead/func_ss_figures.txt
	@echo "the check caught $$(wc -l < $(FLAT_BAD)/slow_chain.txt) weak buffers on the route to clk_core"
