# The bench runs of release 1.4's append cases on the RTL of release 1.3.1,
# where they must fail: the newest send time follows a rewrite written after
# an append queued behind it, and the north pair takes an append every 3.25
# cycles. tests/release_1.3.1_rtl.patch turns the RTL back into release
# 1.3.1's. It was generated with git diff 3d12c59 3d12c59~1 -- rtl/.

RELEASE_TESTS := $(BUILD)/release_tests
RELEASE_RTL_PATCH := tests/release_1.3.1_rtl.patch
RELEASE_NEW_RUNS := +test=append_order +test=append_rate
RELEASE_SHOWN_ERRORS := +shown_errors=1000

.PHONY: release-tests

# The design and configuration of the sign-off's bench are copied with the
# old RTL and only the new runs. Every error line is shown, so each check of
# the runs can be seen to fail.
$(RELEASE_TESTS)/stamps/source.sha256: $(RTL) $(shell find tb -type f) $(RELEASE_RTL_PATCH) FORCE
	$(stamp)

$(RELEASE_TESTS)/source/done: $(RELEASE_TESTS)/stamps/source.sha256
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	patch -p1 -s -d $(@D) --no-backup-if-mismatch < $(RELEASE_RTL_PATCH)
	touch $@

release-tests: $(RELEASE_TESTS)/source/done
	@rm -rf $(RELEASE_TESTS)/out $(RELEASE_TESTS)/rack_top.json $(RELEASE_TESTS)/rack_top.toml
	@python3 -c 'import json, sys; \
	  text = open("designs/rack_top.json").read().replace("\"rtl/", "\"$(RELEASE_TESTS)/source/rtl/").replace("\"tb/", "\"$(RELEASE_TESTS)/source/tb/"); \
	  design = json.loads(text); \
	  design["bench"]["plusargs"] = [run + " $(RELEASE_SHOWN_ERRORS)" for run in sys.argv[1:]]; \
	  print(json.dumps(design, indent=2))' $(RELEASE_NEW_RUNS) > $(RELEASE_TESTS)/rack_top.json
	@sed 's#^design = .*#design = "$(RELEASE_TESTS)/rack_top.json"#' signoff/rack_top.toml > $(RELEASE_TESTS)/rack_top.toml
	@if signoff run $(RELEASE_TESTS)/rack_top.toml --only design,bench --out $(RELEASE_TESTS)/out -j 4 \
	    > $(RELEASE_TESTS)/signoff.txt 2>&1; then \
	  cat $(RELEASE_TESTS)/signoff.txt; echo "the new runs passed on the RTL of release 1.3.1"; exit 1; \
	fi
	@grep "^PASS  design" $(RELEASE_TESTS)/signoff.txt
	@grep "^FAIL  bench" $(RELEASE_TESTS)/signoff.txt
	@for run in $(RELEASE_NEW_RUNS); do \
	  log="$(RELEASE_TESTS)/out/bench/run.$$(echo "$$run $(RELEASE_SHOWN_ERRORS)" | sed 's/^+//; s/ +/,/g').log"; \
	  grep -q "^BENCH FAIL" "$$log" || { echo "$$log: no BENCH FAIL"; exit 1; }; \
	done

	@# the rewrite followed by an append fails in south, north and every
	@# local connection's trials, the north pair misses the append rate, and
	@# nothing else fails
	@log="$(RELEASE_TESTS)/out/bench/run.test=append_order,shown_errors=1000.log"; \
	for line in \
	  "rewrite then append, conn 0 of slice 0, gap 1, unit 3: 1 loss reports, expected none" \
	  "rewrite then append, conn 7 of slice 7, gap 1, unit 3: 1 loss reports, expected none" \
	  "rewrite then append, conn 51 of slice 3, gap 7, unit 3: 1 loss reports, expected none" \
	  "rewrite then append, conn 107 of slice 3, gap 7, unit 255: 1 loss reports, expected none"; do \
	  grep -F "ns: $$line" "$$log" || { echo "$$log: no line with '$$line'"; exit 1; }; \
	done; \
	test "$$(grep -c '^ERROR.*: rewrite then append, conn [0-9]* of slice [0-9]*, gap [1-7], unit [0-9]*: 1 loss reports, expected none$$' "$$log")" = 88 || \
	  { echo "$$log: not 88 failing rewrite and append trials"; exit 1; }; \
	if grep "^ERROR" "$$log" | grep -v -e ": rewrite then append, conn [0-9]* of slice [0-9]*, gap [1-7], unit [0-9]*: 1 loss reports, expected none$$" \
	    -e ": loss report conn [0-9]*: seen head 0 mask [0-9a-f]* count 1, expected \[none\]$$" \
	    -e ": conn [0-9]* register 3 read 00000001, expected 00000000$$"; then \
	  echo "$$log: the run failed for another reason too"; exit 1; \
	fi
	@log="$(RELEASE_TESTS)/out/bench/run.test=append_rate,shown_errors=1000.log"; \
	for slice in 6 7; do \
	  grep -F "ns: append rate slice $$slice: 3.25 cycles per append, slower than one every 3" "$$log" || \
	    { echo "$$log: no rate error for slice $$slice"; exit 1; }; \
	done; \
	test "$$(grep -c '^ERROR' "$$log")" = 2 || { echo "$$log: the run failed for another reason too"; exit 1; }
	@echo "the new runs fail on the RTL of release 1.3.1"
