# Hand-off views for chip integration, from the final layouts

HANDOFF := $(BUILD)/handoff
HANDOFF_RUNS := $(BUILD)/handoff_runs
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SLICE_COPIES := 8

HANDOFF_FILES := $(HANDOFF)/gds/rack_top.gds \
  $(HANDOFF)/lef/rack_top.lef $(HANDOFF)/lef/rack_pll.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/rack_top_$(corner).lib $(HANDOFF)/lib/rack_pll_$(corner).lib) \
  $(HANDOFF)/netlist/rack_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/rack_top_$(corner).spef $(HANDOFF)/spef/rack_slice_$(corner).spef) \
  $(HANDOFF)/spef/spef_paths.txt \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF)/sdc/rack_top.$(mode).$(corner).sdc $(HANDOFF)/budgets/rack_slice.$(mode).$(corner).sdc))

.PHONY: handoff handoff-check handoff-check-bad handoff-check-bad-spef handoff-check-bad-pin handoff-check-bad-sdc \
  handoff-check-bad-budget

handoff: $(HANDOFF)/MANIFEST.txt

# copies
$(HANDOFF)/gds/rack_top.gds: $(CHECKED_TOP)/final/rack_top.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lef/rack_pll.lef: $(PLL_LEF)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lib/rack_pll_%.lib: ip/rack_pll/rack_pll_%.lib
	mkdir -p $(@D)
	cp $< $@

# netlist
# The top's netlist holds the slice as a cell, so the slice's module goes
# first in the same file. The register files and the PLL stay cells.
$(HANDOFF)/netlist/rack_top.v: $(CHECKED_SLICE)/final/rack_slice.v $(CHECKED_TOP)/final/rack_top.v
	mkdir -p $(@D)
	cat $^ > $@.new
	@repeated=$$(sed -n 's/^module \([^ (]*\).*/\1/p' $@.new | sort | uniq -d); \
	if [ -n "$$repeated" ]; then echo "modules written twice: $$repeated"; rm -f $@.new; exit 1; fi
	mv $@.new $@

# parasitics of each level at each corner, each its own run
$(HANDOFF)/spef/rack_top_%.spef: $(CHECKED_TOP)/5_final.odb flow/handoff_extract.tcl $(TOOL_FILES)
	$(call run,$(HANDOFF_RUNS)/logs/spef_top_$*.log,FLOW_DB=$(CHECKED_TOP)/5_final.odb HANDOFF_CORNER=$* HANDOFF_SPEF=$@ \
	  $(PNR_RUN) flow/handoff_extract.tcl)

$(HANDOFF)/spef/rack_slice_%.spef: $(CHECKED_SLICE)/5_final.odb flow/handoff_extract.tcl $(TOOL_FILES)
	$(call run,$(HANDOFF_RUNS)/logs/spef_slice_$*.log,FLOW_DB=$(CHECKED_SLICE)/5_final.odb HANDOFF_CORNER=$* HANDOFF_SPEF=$@ \
	  $(PNR_RUN) flow/handoff_extract.tcl)

# The path of each slice copy, as read_spef -path takes it
$(HANDOFF)/spef/spef_paths.txt: $(CHECKED_TOP)/final/rack_top.v
	mkdir -p $(@D)
	@echo "# instance cell: read_spef -path INSTANCE with spef/CELL_CORNER.spef" > $@.new
	awk '$$1 == "rack_slice" { print $$2, $$1 }' $< | sort -V >> $@.new
	@test "$$(grep -c '^u_' $@.new)" = $(HANDOFF_SLICE_COPIES) || \
	  { echo "expected $(HANDOFF_SLICE_COPIES) slice copies in $<"; rm -f $@.new; exit 1; }
	mv $@.new $@

# Liberty of the top at each corner, each its own run, and the abstract with
# the slow one
HANDOFF_VIEW_INPUTS := $(CHECKED_TOP)/5_final.odb flow/handoff_views.tcl constraints/rack_top.func.sdc $(TOP_FLOW) \
  $(foreach corner,$(HANDOFF_CORNERS),$(CHECKED_SLICE)/views/rack_slice_$(corner).lib ip/rack_pll/rack_pll_$(corner).lib)
HANDOFF_KEEPOUT := $(HANDOFF_RUNS)/pll_keepout.txt

$(HANDOFF)/lib/rack_top_%.lib: $(HANDOFF)/spef/rack_top_%.spef $(HANDOFF_VIEW_INPUTS)
	$(call run,$(HANDOFF_RUNS)/logs/views_$*.log,FLOW_DESIGN=rack_top FLOW_BUILD=$(TOP) \
	  FLOW_SETTINGS=flow/top_settings.tcl FLOW_SDC=constraints/rack_top.func.sdc FLOW_VIEWS="$(CHECKED_TOP_VIEWS)" \
	  FLOW_DB=$(CHECKED_TOP)/5_final.odb VIEW_CORNER=$* VIEW_SPEF=$< VIEW_DIR=$(@D) \
	  $(if $(filter ss,$*),VIEW_LEF=$(HANDOFF)/lef/rack_top.lef VIEW_KEEPOUT=$(HANDOFF_KEEPOUT)) \
	  $(PNR_RUN) flow/handoff_views.tcl)

$(HANDOFF)/lef/rack_top.lef $(HANDOFF_KEEPOUT): $(HANDOFF)/lib/rack_top_ss.lib ;

# constraints of each mode and corner with their reference registers
$(HANDOFF)/sdc/%.sdc: $(RESOLVED)/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/budgets/%.sdc: $(RESOLVED)/%.sdc
	mkdir -p $(@D)
	cp $< $@

# The manifest is written on every run, because it records the state of the tree.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py $(HANDOFF) --out $@
	@echo "hand-off views in $(HANDOFF), listed in $@"

# checks

HANDOFF_CHECK_TOLERANCE_PS := 1
HANDOFF_FLAT_ITEMS := netlist_cells spef_copies annotation setup_worst_slack_ps hold_worst_slack_ps \
  input_max_slack_ps input_min_slack_ps output_max_slack_ps output_min_slack_ps
HANDOFF_TRIAL_ITEMS := linked_cells liberty_pins lef_pins pll_keepout report_checks
HANDOFF_FLAT_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_CHECK_EXPECTED := $(foreach run,$(HANDOFF_FLAT_RUNS),$(foreach item,$(HANDOFF_FLAT_ITEMS),$(item):$(run))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach item,$(HANDOFF_TRIAL_ITEMS),$(item):$(corner))) \
  top_cell:gds slice_merged:gds pll_reference:gds

# Flat timing of one mode and corner from the hand-off netlist, SPEF and SDC,
# against the same session of the project's flat timing check
handoff_check = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_VIEWS=$(HANDOFF) CHECK_OUT=$(3) CHECK_SPEF_PATHS=$(4) \
  CHECK_SDC=$(or $(5),$(HANDOFF)/sdc/rack_top.$(1).$(2).sdc) \
  CHECK_FLAT_FIGURES=$(FLAT)/$(1)_$(2)_figures.txt CHECK_TOLERANCE_PS=$(HANDOFF_CHECK_TOLERANCE_PS) \
  $(PNR_RUN) scripts/handoff_check.tcl

$(HANDOFF_RUNS)/flat/%_results.txt: $(FLAT)/%_figures.txt scripts/handoff_check.tcl $(HANDOFF_FILES)
	$(call run,$(HANDOFF_RUNS)/logs/flat_$*.log,$(call handoff_check,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),$(HANDOFF)/spef/spef_paths.txt))

# Trial top around the block, read with its abstract and one corner's Liberty
# and nothing else
handoff_trial = TRIAL_BLOCK=rack_top TRIAL_CORNER=$(1) TRIAL_LEF=$(2) TRIAL_LIB=$(HANDOFF)/lib/rack_top_$(1).lib \
  TRIAL_NETLIST=$(HANDOFF_RUNS)/trial/rack_trial.v TRIAL_KEEPOUT=$(HANDOFF_KEEPOUT) TRIAL_OUT=$(3) \
  TRIAL_CLOCK=ref_clk TRIAL_PERIOD=10000 $(PNR_RUN) scripts/handoff_trial.tcl

$(HANDOFF_RUNS)/trial/rack_trial.v: $(HANDOFF)/netlist/rack_top.v scripts/handoff_wrapper.py
	mkdir -p $(@D)
	python3 scripts/handoff_wrapper.py $< rack_top --top rack_trial --out $@

$(HANDOFF_RUNS)/trial/rack_top_%.txt: $(HANDOFF_RUNS)/trial/rack_trial.v scripts/handoff_trial.tcl $(HANDOFF_FILES) \
  $(HANDOFF_KEEPOUT)
	$(call run,$(HANDOFF_RUNS)/logs/trial_$*.log,$(call handoff_trial,$*,$(HANDOFF)/lef/rack_top.lef,$@))

$(HANDOFF_RUNS)/gds.txt: $(HANDOFF)/gds/rack_top.gds scripts/handoff_gds.py
	$(call run,$(HANDOFF_RUNS)/logs/gds.log,HANDOFF_GDS=$< HANDOFF_GDS_REPORT=$@ \
	  HANDOFF_SLICE_COPIES=$(HANDOFF_SLICE_COPIES) $(KLAYOUT_RUN) scripts/handoff_gds.py)

# Slice timing from the hand-off netlist and slice SPEF alone: once with the
# slice's own constraints, which find the reference register as they are
# read, and once with the budget SDC, which must give the same figures.
budget_check = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_VIEWS=$(HANDOFF) CHECK_OUT=$(3) CHECK_SDC=$(4) \
  $(if $(5),CHECK_REFERENCE=$(5) CHECK_TOLERANCE_PS=$(HANDOFF_CHECK_TOLERANCE_PS)) \
  $(PNR_RUN) scripts/budget_check.tcl
budget_mode = $(word 1,$(subst _, ,$*))
budget_corner = $(word 2,$(subst _, ,$*))
HANDOFF_BUDGET_INPUTS := scripts/budget_check.tcl $(HANDOFF)/netlist/rack_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/rack_slice_$(corner).spef)

$(HANDOFF_RUNS)/budgets/slice_%_reference.txt: $(HANDOFF_BUDGET_INPUTS) constraints/rack_slice.func.sdc \
  constraints/rack_slice.shift.sdc
	$(call run,$(HANDOFF_RUNS)/logs/budget_reference_$*.log,$(call budget_check,$(budget_mode),$(budget_corner),$(@D),$(strip \
	  constraints/rack_slice.$(budget_mode).sdc)))

$(HANDOFF_RUNS)/budgets/slice_%_results.txt: $(HANDOFF_RUNS)/budgets/slice_%_reference.txt $(HANDOFF_BUDGET_INPUTS) \
  $(HANDOFF_FILES)
	$(call run,$(HANDOFF_RUNS)/logs/budget_$*.log,$(call budget_check,$(budget_mode),$(budget_corner),$(@D),$(strip \
	  $(HANDOFF)/budgets/rack_slice.$(budget_mode).$(budget_corner).sdc),$<))

.SECONDARY: $(foreach run,$(HANDOFF_FLAT_RUNS),$(HANDOFF_RUNS)/budgets/slice_$(run)_reference.txt)

HANDOFF_BUDGET_ITEMS := annotation setup_worst_slack_ps hold_worst_slack_ps \
  input_max_slack_ps input_min_slack_ps output_max_slack_ps output_min_slack_ps
HANDOFF_CHECK_EXPECTED += $(foreach run,$(HANDOFF_FLAT_RUNS),$(foreach item,$(HANDOFF_BUDGET_ITEMS),$(item):slice_$(run)))

HANDOFF_RESULTS := $(foreach run,$(HANDOFF_FLAT_RUNS),$(HANDOFF_RUNS)/flat/$(run)_results.txt) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUNS)/trial/rack_top_$(corner).txt) $(HANDOFF_RUNS)/gds.txt \
  $(foreach run,$(HANDOFF_FLAT_RUNS),$(HANDOFF_RUNS)/budgets/slice_$(run)_results.txt)

# Every expected result must stand exactly once, parsed and passing.
handoff-check: $(HANDOFF)/MANIFEST.txt $(HANDOFF_RESULTS)
	@cat $(HANDOFF_RESULTS) > $(HANDOFF_RUNS)/summary.txt
	@awk -v expected="$(HANDOFF_CHECK_EXPECTED)" ' \
	  BEGIN { count = split(expected, list, " "); for (i = 1; i <= count; i++) wanted[list[i]] = 1 } \
	  NF < 3 || ($$1 != "PASS" && $$1 != "FAIL") { print "unparsed: " $$0; failed = 1; next } \
	  { key = $$2 ":" $$3; seen[key]++; print } \
	  !(key in wanted) { print "unexpected: " $$0; failed = 1; next } \
	  $$1 != "PASS" { failed = 1 } \
	  END { for (key in wanted) if (seen[key] != 1) { print "missing or repeated: " key; failed = 1 } \
	        if (failed) { print "hand-off check FAILED"; exit 1 } print "hand-off check passed" }' \
	  $(HANDOFF_RUNS)/summary.txt

# The checks must catch a slice copy whose SPEF is not read, a pin cut from
# the abstract, and port budgets that count from the wrong point. Each case
# passes only when its check fails, and for that reason.
HANDOFF_BAD := $(HANDOFF_RUNS)/bad
HANDOFF_BAD_COPY := u_slice_5
HANDOFF_BAD_PIN := loss_valid

$(HANDOFF_BAD)/spef_paths.txt: $(HANDOFF)/spef/spef_paths.txt
	mkdir -p $(@D)
	grep -v '^$(HANDOFF_BAD_COPY) ' $< > $@
	@test "$$(grep -c '^u_' $@)" = $$(( $(HANDOFF_SLICE_COPIES) - 1 ))

$(HANDOFF_BAD)/spef/func_ss_results.txt: $(HANDOFF_BAD)/spef_paths.txt $(FLAT)/func_ss_figures.txt \
  scripts/handoff_check.tcl $(HANDOFF_FILES)
	$(call run,$(HANDOFF_BAD)/logs/spef.log,$(call handoff_check,func,ss,$(@D),$<))

handoff-check-bad-spef: $(HANDOFF_BAD)/spef/func_ss_results.txt
	@grep "^FAIL spef_copies func_ss .*no SPEF for: $(HANDOFF_BAD_COPY)$$" $<
	@grep "^FAIL annotation func_ss " $<
	@awk '$$2 !~ /^$(HANDOFF_BAD_COPY)\// { print "unannotated outside $(HANDOFF_BAD_COPY): " $$0; bad = 1 } \
	  END { if (NR == 0 || bad) exit 1 }' $(HANDOFF_BAD)/spef/func_ss_unannotated.txt
	@echo "the check caught $$(wc -l < $(HANDOFF_BAD)/spef/func_ss_unannotated.txt) nets of $(HANDOFF_BAD_COPY) without parasitics"

$(HANDOFF_BAD)/rack_top_cut.lef: $(HANDOFF)/lef/rack_top.lef tests/cases/handoff_cut_pin.py
	mkdir -p $(@D)
	python3 tests/cases/handoff_cut_pin.py $< $@ $(HANDOFF_BAD_PIN)

$(HANDOFF_BAD)/trial/rack_top_ss.txt: $(HANDOFF_BAD)/rack_top_cut.lef $(HANDOFF_RUNS)/trial/rack_trial.v \
  scripts/handoff_trial.tcl $(HANDOFF_FILES) $(HANDOFF_KEEPOUT)
	$(call run,$(HANDOFF_BAD)/logs/trial.log,$(call handoff_trial,ss,$<,$@))

handoff-check-bad-pin: $(HANDOFF_BAD)/trial/rack_top_ss.txt
	@grep "^FAIL lef_pins ss .*missing: $(HANDOFF_BAD_PIN)$$" $<
	@echo "the trial top failed to link $(HANDOFF_BAD_PIN), cut from the abstract"

# An SDC whose core port budgets count from the PLL pin, not from the
# reference register, sees the core inputs arrive too early for hold and the
# outputs leave too late for setup. The AXI ports keep their own clock.
$(HANDOFF_BAD)/rack_top.func.ss.sdc: $(HANDOFF)/sdc/rack_top.func.ss.sdc
	mkdir -p $(@D)
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "expected one line without its reference pin in $@"; exit 1; }

$(HANDOFF_BAD)/sdc/func_ss_results.txt: $(HANDOFF_BAD)/rack_top.func.ss.sdc $(FLAT)/func_ss_figures.txt \
  scripts/handoff_check.tcl $(HANDOFF_FILES)
	$(call run,$(HANDOFF_BAD)/logs/sdc.log,$(call handoff_check,func,ss,$(@D),$(HANDOFF)/spef/spef_paths.txt,$<))

handoff-check-bad-sdc: $(HANDOFF_BAD)/sdc/func_ss_results.txt
	@for figure in input_min output_max; do \
	  grep "^FAIL $${figure}_slack_ps func_ss " $< || { echo "$${figure}_slack_ps did not fail"; exit 1; }; \
	done
	@echo "the check caught port budgets counted from the PLL pin"

# A slice budget SDC with the same fault: its core budgets count from the
# slice's clock port instead of its reference register.
$(HANDOFF_BAD)/rack_slice.func.ss.sdc: $(HANDOFF)/budgets/rack_slice.func.ss.sdc
	mkdir -p $(@D)
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "expected one line without its reference pin in $@"; exit 1; }

$(HANDOFF_BAD)/budgets/slice_func_ss_results.txt: $(HANDOFF_BAD)/rack_slice.func.ss.sdc \
  $(HANDOFF_RUNS)/budgets/slice_func_ss_reference.txt $(HANDOFF_BUDGET_INPUTS) $(HANDOFF_FILES)
	$(call run,$(HANDOFF_BAD)/logs/budget.log,$(call budget_check,func,ss,$(@D),$<,$(word 2,$^)))

handoff-check-bad-budget: $(HANDOFF_BAD)/budgets/slice_func_ss_results.txt
	@for figure in input_min output_max; do \
	  grep "^FAIL $${figure}_slack_ps slice_func_ss " $< || { echo "$${figure}_slack_ps did not fail"; exit 1; }; \
	done
	@echo "the check caught slice budgets counted from the slice's clock port"

handoff-check-bad: handoff-check-bad-spef handoff-check-bad-pin handoff-check-bad-sdc handoff-check-bad-budget
