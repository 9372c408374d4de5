# The ECO's new bench run on the RTL of release 1.2, where it must fail because
# a write of MALFORMED leaves the count there.

ECO_TESTS := $(ECO)/tests_release
ECO_NEW_RUNS := +test=malformed_clear
ECO_SHOWN_ERRORS := +shown_errors=1000

.PHONY: eco-tests-release

# The design and configuration of the sign-off's bench are copied with the
# release RTL, the new bench and only the new runs. Every error line is shown,
# so each check of the run can be seen to fail.
eco-tests-release: eco-release-bench
	@rm -rf $(ECO_TESTS)
	@mkdir -p $(ECO_TESTS)
	@python3 -c 'import json, sys; \
	  text = open("designs/rack_top.eco.json").read().replace("$(ECO_SOURCE)/", "$(ECO_RELEASE_BENCH)/"); \
	  design = json.loads(text); \
	  design["bench"]["plusargs"] = [run + " $(ECO_SHOWN_ERRORS)" for run in sys.argv[1:]]; \
	  print(json.dumps(design, indent=2))' $(ECO_NEW_RUNS) > $(ECO_TESTS)/rack_top.json
	@sed 's#^design = .*#design = "$(ECO_TESTS)/rack_top.json"#' signoff/rack_top.eco.toml > $(ECO_TESTS)/rack_top.toml
	@if signoff run $(ECO_TESTS)/rack_top.toml --only design,bench --out $(ECO_TESTS)/out -j 6 \
	    > $(ECO_TESTS)/signoff.txt 2>&1; then \
	  cat $(ECO_TESTS)/signoff.txt; echo "the new runs passed on the RTL of release 1.2"; exit 1; \
	fi
	@grep "^PASS  design" $(ECO_TESTS)/signoff.txt
	@grep "^FAIL  bench" $(ECO_TESTS)/signoff.txt
	@for run in $(ECO_NEW_RUNS); do \
	  log="$(ECO_TESTS)/out/bench/run.$$(echo "$$run $(ECO_SHOWN_ERRORS)" | sed 's/^+//; s/ +/,/g').log"; \
	  grep -q "^BENCH FAIL" "$$log" || { echo "$$log: no BENCH FAIL"; exit 1; }; \
	done

	@# each check of the clear fails, and nothing else does: the AXI reset
	@# cases fail where the write was taken or came after the reset, and the
	@# cases in which the port had not taken the write pass
	@log="$(ECO_TESTS)/out/bench/run.test=malformed_clear,shown_errors=1000.log"; \
	for line in \
	  "slice 5 MALFORMED read 2, expected 0" \
	  "slice 2 MALFORMED read 65535, expected 0" \
	  "walk in the cycle of a clear: count" \
	  "dropped ACK in the cycle of a clear: count" \
	  "dropped append in the cycle of a clear: count" \
	  "dropped ACK + dropped append in the cycle of a clear: count" \
	  "walk + dropped ACK + dropped append in the cycle of a clear: count" \
	  "walk one cycle after a clear: count" \
	  "dropped ACK one cycle after a clear: count" \
	  "dropped append one cycle after a clear: count" \
	  "dropped ACK + dropped append one cycle after a clear: count" \
	  "walk + dropped ACK + dropped append one cycle after a clear: count" \
	  "clear with three inputs at 65535: count 65535 afterwards, expected 0 from 65535" \
	  "MALFORMED write of slice 3 cut by the AXI reset 3 clk_axil edges after it was offered (address taken, data taken): count" \
	  "MALFORMED write of slice 0 cut by the AXI reset 8 clk_axil edges after it was offered (address taken, data taken, response offered): count" \
	  "MALFORMED write of slice 2 cut by the AXI reset 7 clk_axil edges after it was offered (address taken, data taken): count" \
	  "MALFORMED write of slice 7 in the first cycle after a long AXI reset: count" \
	  "MALFORMED write of slice 6 in the first cycle after a short AXI reset: count"; do \
	  grep -F "ns: $$line" "$$log" || { echo "$$log: no line with '$$line'"; exit 1; }; \
	done; \
	if grep "^ERROR" "$$log" | grep -v -e "MALFORMED read [0-9]*, expected" -e "in the cycle of a clear: count" \
	    -e "one cycle after a clear: count" -e "clear with three inputs at" \
	    -e "(address taken, data taken[^)]*): count [0-9]* afterwards, expected 0$$" \
	    -e "in the first cycle after a [a-z]* AXI reset: count [0-9]* afterwards, expected 0 from [0-9]*$$"; then \
	  echo "$$log: the run failed for another reason too"; exit 1; \
	fi
	@echo "the new runs fail on the RTL of release 1.2, where a write of MALFORMED is ignored"
