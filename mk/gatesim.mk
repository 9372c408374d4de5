# Gate-level simulations of the routed top: scan shift and the reset X check

.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad gate-layouts gate-chains

GATESIM := $(BUILD)/gatesim
ASAP7_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

GATE_TOP_NETLIST := $(CHECKED_TOP)/final/rack_top.v
GATE_SLICE_NETLIST := $(CHECKED_SLICE)/final/rack_slice.v
GATE_MODELS := ip/rack_pll/rack_pll_control.sv ip/rack_pll/rack_pll.v \
  ip/fakeregfile/fakeregfile_128x64.v ip/fakeregfile/fakeregfile_32x46.v

# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same functions, so renamed copies of the RVT models stand in for
# them, written outside the repository.
GATE_RVT_CELLS := $(wildcard $(ASAP7_VERILOG)/asap7sc7p5t_*_RVT_*.v)
GATE_CELLS := $(GATE_RVT_CELLS) $(GATESIM)/cells/asap7_L.v $(GATESIM)/cells/asap7_SL.v

$(GATESIM)/cells/asap7_%.v: $(GATE_RVT_CELLS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(GATE_RVT_CELLS) > $@

# $(call gate_sim,log,top netlist,testbench,extra files): one run, its time
# and its log. The exit code is kept, so that a -bad target can judge it.
define gate_sim
	@test -n "$(SIM_GATE_RUN)" || { echo "SIM_GATE_RUN is not set in tools/checks.mk"; exit 1; }
	@mkdir -p $(dir $(1))
	@echo "$(notdir $(basename $(1))): running"; start=$$(date +%s); \
	$(SIM_GATE_RUN) $(GATE_MODELS) $(GATE_CELLS) $(GATE_SLICE_NETLIST) $(2) $(4) $(3) \
	  --top $(basename $(notdir $(3))) > $(1) 2>&1; status=$$?; \
	echo "$(notdir $(basename $(1))): exit $$status after $$(( $$(date +%s) - start )) s, see $(1)"; \
	echo $$status > $(1).status
endef

# scan shift

GATE_SCAN_LEFS := $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_LEF)/fakeregfile_128x64.lef \
  $(ASAP7_LEF)/fakeregfile_32x46.lef ip/rack_pll/rack_pll.lef $(CHECKED_SLICE)/views/rack_slice.lef
GATE_CHAINS = $(shell sed -n 's/^set scan_chains //p' flow/top_settings.tcl)

# The routed files are read, never made here, because the layout flow owns
# them. The chains are traced again on every run, so that a new layout is
# never judged against an old count.
GATE_LAYOUTS := $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) $(CHECKED_TOP)/final/rack_top.def $(CHECKED_SLICE)/final/rack_slice.def

gate-layouts:
	@for file in $(GATE_LAYOUTS); do test -s $$file || { echo "missing $$file"; exit 1; }; done

# expected length and polarity of every chain, traced in the routed DEFs
gate-chains: gate-layouts
	@mkdir -p $(GATESIM)/scan
	@rm -f $(GATESIM)/scan/scan_chains.svh
	python3 tb/gate/scan_chains.py --def $(CHECKED_TOP)/final/rack_top.def \
	  --block rack_slice $(CHECKED_SLICE)/final/rack_slice.def --lef $(GATE_SCAN_LEFS) \
	  --chains $(GATE_CHAINS) --svh $(GATESIM)/scan/scan_chains.svh > $(GATESIM)/scan/scan_chains.txt; \
	  status=$$?; cat $(GATESIM)/scan/scan_chains.txt; exit $$status

scan-shift: gate-chains $(GATE_CELLS)
	$(call gate_sim,$(GATESIM)/scan/scan_shift.log,$(GATE_TOP_NETLIST),tb/gate/scan_shift_tb.sv,+incdir+$(GATESIM)/scan)
	@grep -E "^PASS|FAIL|returns|does not return|scan shift:" $(GATESIM)/scan/scan_shift.log
	@test "$$(cat $(GATESIM)/scan/scan_shift.log.status)" = 0
	@grep -q "^scan shift: PASS" $(GATESIM)/scan/scan_shift.log

# One top flip-flop is taken off a chain in a copy of the netlist. Exactly one
# chain must then fail, and give its pattern back a cycle early with the
# opposite polarity.
scan-shift-bad: gate-chains $(GATE_CELLS)
	@mkdir -p $(GATESIM)/bad
	python3 tests/cases/gate_scan_bypass.py $(GATE_TOP_NETLIST) $(GATESIM)/bad/rack_top_scan_bypass.v
	$(call gate_sim,$(GATESIM)/bad/scan_shift_bad.log,$(GATESIM)/bad/rack_top_scan_bypass.v,tb/gate/scan_shift_tb.sv,+incdir+$(GATESIM)/scan)
	@grep -E "^PASS|FAIL|returns|does not return|scan shift:" $(GATESIM)/bad/scan_shift_bad.log
	@if [ "$$(cat $(GATESIM)/bad/scan_shift_bad.log.status)" = 0 ]; then \
	  echo "the scan shift check passed a chain with a flip-flop taken off"; exit 1; \
	fi
	@test "$$(grep -c '^PASS chain' $(GATESIM)/bad/scan_shift_bad.log)" = "$$(( $(GATE_CHAINS) - 1 ))"
	@chain=$$(sed -n 's/^chain \([0-9]*\): the pattern returns .*/\1/p' $(GATESIM)/bad/scan_shift_bad.log); \
	set -- $$(sed -n "s/^chain $$chain: \([0-9]*\) scan cells and \([0-9]*\) inversions .*/\1 \2/p" \
	  $(GATESIM)/scan/scan_chains.txt) x x; \
	expected="chain $$chain: the pattern returns after $$(( $$1 - 1 )) cycles"; \
	if [ $$(( ($$2 - 1) % 2 )) = 1 ]; then expected="$$expected, inverted"; fi; \
	grep -qx "$$expected" $(GATESIM)/bad/scan_shift_bad.log || { echo "expected: $$expected"; exit 1; }
	@echo "the scan shift check caught the flip-flop taken off the chain"

# reset X check

reset-xcheck: gate-layouts $(GATE_CELLS)
	$(call gate_sim,$(GATESIM)/reset/reset_xcheck.log,$(GATE_TOP_NETLIST),tb/gate/reset_xcheck_tb.sv)
	@grep -E "FAIL|^read|known|reset X check:" $(GATESIM)/reset/reset_xcheck.log
	@test "$$(cat $(GATESIM)/reset/reset_xcheck.log.status)" = 0
	@grep -q "^reset X check: PASS" $(GATESIM)/reset/reset_xcheck.log

# The AXI reset is cut from the flip-flop behind axil_bvalid in a copy of the
# netlist. The check must then fail on axil_bvalid alone.
reset-xcheck-bad: gate-layouts $(GATE_CELLS)
	@mkdir -p $(GATESIM)/bad
	python3 tests/cases/gate_reset_cut.py $(GATE_TOP_NETLIST) $(GATESIM)/bad/rack_top_reset_cut.v axil_bvalid
	$(call gate_sim,$(GATESIM)/bad/reset_xcheck_bad.log,$(GATESIM)/bad/rack_top_reset_cut.v,tb/gate/reset_xcheck_tb.sv)
	@grep -E "FAIL|reset X check:" $(GATESIM)/bad/reset_xcheck_bad.log
	@if [ "$$(cat $(GATESIM)/bad/reset_xcheck_bad.log.status)" = 0 ]; then \
	  echo "the reset X check passed an axil_bvalid without reset"; exit 1; \
	fi
	@test "$$(grep -c 'FAIL [a-z]' $(GATESIM)/bad/reset_xcheck_bad.log)" = 1
	@grep -q "FAIL axil_bvalid is x" $(GATESIM)/bad/reset_xcheck_bad.log
	@echo "the reset X check caught axil_bvalid without reset"
