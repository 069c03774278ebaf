# ============================================================================
# metal_bench.mk  Release 1.3 testbench on the release 1.2 RTL
# ============================================================================

# The release 1.3 testbench and model run against the release 1.2 RTL, once
# for each run that the release 1.3 design file lists. Release 1.2 changed
# no RTL, so its RTL is release 1.1's patched RTL. A run that expects a
# no_credit flag set says so in its log, and exactly those runs must fail
# there. The target fails when no run fails, when a run fails without that
# line or passes with it, or when a run ends without the bench's verdict.
METAL_ON_RELEASE_DIR = build/sim-metal/bench-on-release
METAL_BENCH_TOP      = hvx_tb

METAL_BENCH_RUNS = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    [print(arguments + " +period_ns=%g" % design["clocks"][0]["period_ns"]) \
     for arguments in design["bench"]["plusargs"]]' $(METAL_SOURCE)/design.json

metal-bench-on-release: $(METAL_SOURCE)/design.json $(ECO_DESIGN_JSON) $(CELL_MODEL_LIST)
	@mkdir -p $(METAL_ON_RELEASE_DIR)
	@printf '%s\n' +incdir+$(METAL_SOURCE)/tb +incdir+$(METAL_SOURCE)/model $(ECO_RTL_FILES) $(MACRO_MODEL) \
	    $(METAL_BENCH_FILES) > $(METAL_ON_RELEASE_DIR)/files.f
	@cat $(CELL_MODEL_LIST) >> $(METAL_ON_RELEASE_DIR)/files.f
	@$(METAL_BENCH_RUNS) > $(METAL_ON_RELEASE_DIR)/runs.txt
	@total=0; failed=0; unjudged=0; unexpected=0; \
	while read -r arguments; do \
	    name=$$(echo "$$arguments" | sed -e 's/^+//' -e 's/ +period_ns=.*//' -e 's/ +/,/g'); \
	    log=$(METAL_ON_RELEASE_DIR)/$$name.log; \
	    $(call bench_command,$(METAL_BENCH_TOP),$(METAL_ON_RELEASE_DIR)/files.f,$$arguments) > $$log 2>&1 < /dev/null; \
	    status=$$?; \
	    total=$$((total + 1)); \
	    if grep -q '^BENCH FAIL' $$log; then \
	        failed=$$((failed + 1)); \
	        if grep -q '^EXPECTED no_credit set' $$log; then \
	            echo "FAIL $$name"; \
	        else \
	            unexpected=$$((unexpected + 1)); \
	            echo "FAIL $$name, before expecting a no_credit flag set"; \
	        fi; \
	        grep -m 3 '^ERROR' $$log | sed 's/^/    /'; \
	    elif [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ]; then \
	        if grep -q '^EXPECTED no_credit set' $$log; then \
	            unexpected=$$((unexpected + 1)); \
	            echo "PASS $$name, though it expects a no_credit flag set"; \
	        else \
	            echo "pass $$name"; \
	        fi; \
	    else \
	        unjudged=$$((unjudged + 1)); \
	        echo "NO VERDICT $$name (exit status $$status), see $$log"; \
	    fi; \
	done < $(METAL_ON_RELEASE_DIR)/runs.txt; \
	echo "$$failed of $$total runs fail on the release 1.2 RTL"; \
	test $$unjudged -eq 0 && test $$unexpected -eq 0 && test $$failed -gt 0

.PHONY: metal-bench-on-release
