# Idle power of the routed subsystem against its power under full load

.PHONY: idle-power idle-power-bad

POWER := $(BUILD)/power
# core cycle of the simulation, the 10 ns reference over nine
POWER_PERIOD_NS := 1.1111
POWER_IDLE_AFTER := 1000
POWER_LIMIT_PCT := 15
POWER_ANNOTATED_PCT := 99
POWER_BARE_DRIVERS_PCT := 1

# Windows are workload figures plus whole core cycles, such as
# load_end_ns-2000 for the last 2,000 cycles of the load.
POWER_LOAD_WINDOW := load=load_start_ns:load_end_ns
POWER_IDLE_WINDOW := idle=idle_start_ns:idle_end_ns
POWER_BAD_CASE := tests/cases/power_idle_in_load.txt

# layout snapshot
# The simulation and the power analysis must read the same netlists, and the
# layout flow can rewrite them during a run of half an hour, so they are
# copied here. The routed files are read and never made here, and a copy is
# taken again only when their content changes.
POWER_ROUTED := $(CHECKED_SLICE)/final/rack_slice.v $(CHECKED_SLICE)/final/rack_slice.spef $(CHECKED_TOP)/final/rack_top.v \
  $(CHECKED_TOP)/final/rack_top.spef
POWER_LAYOUT := $(POWER)/layout
POWER_NETLISTS := $(POWER_LAYOUT)/rack_slice.v $(POWER_LAYOUT)/rack_top.v
POWER_SPEFS := $(POWER_LAYOUT)/rack_slice.spef $(POWER_LAYOUT)/rack_top.spef

$(POWER_LAYOUT)/routed.sha256: FORCE
	@for file in $(POWER_ROUTED); do test -s $$file || { echo "missing $$file, which the layout flow makes"; exit 1; }; done
	@mkdir -p $(@D)
	@sha256sum $(POWER_ROUTED) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else cp $(POWER_ROUTED) $(@D)/ && mv $@.new $@; fi

$(POWER_NETLISTS) $(POWER_SPEFS): $(POWER_LAYOUT)/routed.sha256 ;

# cell models
# The kit models its RVT cells alone. LVT and SLVT cells have the same
# functions, so renamed copies stand in for them.
POWER_KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
POWER_CELLS := $(POWER_KIT_MODELS) $(POWER)/cells/asap7_L.v $(POWER)/cells/asap7_SL.v

$(POWER)/cells/asap7_%.v: $(POWER_KIT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

POWER_MODELS := ip/fakeregfile/fakeregfile_128x64.v ip/fakeregfile/fakeregfile_32x46.v \
  ip/rack_pll/rack_pll_control.sv ip/rack_pll/rack_pll.v
POWER_BENCH := tb/rack_bench_pins.sv tb/rack_model.sv tb/rack_scoreboard.sv tb/rack_sequences.sv tb/rack_tb.sv \
  tb/power/rack_power_stop.sv
POWER_TOOLS := $(TOOL_FILES) tools/checks.mk
POWER_SIM_INPUTS := $(POWER_CELLS) $(POWER_MODELS) $(POWER_NETLISTS) $(POWER_BENCH) $(POWER_TOOLS)
power_sim = $(SIM_POWER_RUN) $(call SIM_POWER_LIBRARY,$(POWER_CELLS)) $(POWER_MODELS) $(POWER_NETLISTS) \
  $(POWER_BENCH) +test=workload

# whole workload run, for the windows
$(POWER)/plan.log: $(POWER_SIM_INPUTS)
	$(call run,$(POWER)/logs/plan.log,$(power_sim))
	cp $(POWER)/logs/plan.log $@

$(POWER)/main/windows.txt: $(POWER)/plan.log scripts/idle_power_check.py
	@mkdir -p $(@D)
	python3 scripts/idle_power_check.py windows --log $< --period-ns $(POWER_PERIOD_NS) \
	  --window $(POWER_LOAD_WINDOW) --window $(POWER_IDLE_WINDOW) --out $@

$(POWER)/bad/windows.txt: $(POWER)/plan.log scripts/idle_power_check.py $(POWER_BAD_CASE)
	@mkdir -p $(@D)
	python3 scripts/idle_power_check.py windows --log $< --period-ns $(POWER_PERIOD_NS) \
	  --window $(POWER_LOAD_WINDOW) --window $(shell grep -v '^#' $(POWER_BAD_CASE)) --out $@

# one window: the workload again, with activity from the window's start to its end
power_edge = $(word $(2),$(shell grep '^$(notdir $(1)) ' $(dir $(1))windows.txt))

define power_window
	$(call run,$(basename $@).log,$(power_sim) +power_end_ps=$(call power_edge,$(basename $@),3) \
	  $(call SIM_POWER_WINDOW,$@,$(call power_edge,$(basename $@),2)))
endef

$(POWER)/main/load.saif $(POWER)/main/idle.saif: $(POWER)/main/%.saif: $(POWER)/main/windows.txt $(POWER_SIM_INPUTS)
	$(power_window)

$(POWER)/bad/idle.saif: $(POWER)/bad/%.saif: $(POWER)/bad/windows.txt $(POWER_SIM_INPUTS)
	$(power_window)

# power of one window, at the typical corner with the routed parasitics
$(POWER)/%_power.json $(POWER)/%_macros.json $(POWER)/%_activity.txt: THREADS := 1

$(POWER)/%_power.json $(POWER)/%_macros.json $(POWER)/%_activity.txt: $(POWER)/%.saif scripts/idle_power.tcl \
  $(POWER_NETLISTS) $(POWER_SPEFS) constraints/rack_top.func.sdc ip/rack_pll/rack_pll_tt.lib $(POWER_TOOLS)
	$(call run,$(POWER)/logs/$(subst /,_,$*)_power.log,POWER_OUT=$(dir $@) POWER_SCOPE=rack_tb/dut \
	  POWER_WINDOWS="$(notdir $*) $<" POWER_SLICE_NETLIST=$(POWER_LAYOUT)/rack_slice.v \
	  POWER_SLICE_SPEF=$(POWER_LAYOUT)/rack_slice.spef POWER_TOP_NETLIST=$(POWER_LAYOUT)/rack_top.v \
	  POWER_TOP_SPEF=$(POWER_LAYOUT)/rack_top.spef POWER_SDC=constraints/rack_top.func.sdc \
	  $(PNR_RUN) scripts/idle_power.tcl)

# verdict
# $(call power_check,folder,load folder,idle folder) writes the summary in the
# first folder, also on a failure, and the targets below judge it.
power_reports = $(addprefix $(1)/$(2),_activity.txt _power.json _macros.json)
power_files = --$(2)-run $(1)/$(2).log --$(2)-activity $(1)/$(2)_activity.txt --$(2)-power $(1)/$(2)_power.json \
  --$(2)-macros $(1)/$(2)_macros.json
power_check = python3 scripts/idle_power_check.py check --plan $(POWER)/plan.log --windows $(1)/windows.txt \
  --period-ns $(POWER_PERIOD_NS) --idle-after $(POWER_IDLE_AFTER) --limit $(POWER_LIMIT_PCT) \
  --annotated $(POWER_ANNOTATED_PCT) --bare-drivers $(POWER_BARE_DRIVERS_PCT) \
  $(call power_files,$(2),load) $(call power_files,$(3),idle) --out $(1)/summary.txt

$(POWER)/main/summary.txt: $(POWER)/plan.log $(POWER)/main/windows.txt $(call power_reports,$(POWER)/main,load) \
  $(call power_reports,$(POWER)/main,idle) scripts/idle_power_check.py
	rm -f $@
	-$(call power_check,$(POWER)/main,$(POWER)/main,$(POWER)/main)

$(POWER)/summary.txt: $(POWER)/main/summary.txt
	cp $< $@

idle-power: $(POWER)/summary.txt
	@grep -qx "IDLE POWER PASS" $< || { echo "idle power: FAIL, see $<"; exit 1; }
	@echo "idle power: PASS, see $<"

# The bad case measures a window inside the sustained load as if it were the
# idle window. The check must fail it on the window's placement and on the
# ratio, which also shows that the measurement tells load from idle.
$(POWER)/bad/summary.txt: $(POWER)/plan.log $(POWER)/bad/windows.txt $(call power_reports,$(POWER)/main,load) \
  $(call power_reports,$(POWER)/bad,idle) scripts/idle_power_check.py
	rm -f $@
	-$(call power_check,$(POWER)/bad,$(POWER)/main,$(POWER)/bad)

idle-power-bad: $(POWER)/bad/summary.txt
	@grep -q "^FAIL idle_window" $< && grep -q "^FAIL ratio" $< && grep -qx "IDLE POWER FAIL" $< \
	  || { cat $<; echo "the check did not fail the idle window inside the load on its placement and ratio"; exit 1; }
	@echo "the check failed the idle window inside the load on its placement and its ratio"
