# ============================================================================
# bank_proof.mk  Two-macro bank proved equal to the 128-word bank
# ============================================================================

split-bank-proof:
	@$(MAKE) --no-print-directory split-bank-proof-check FAST_TAG=$(SPLIT_TAG)

split-bank-proof-bad:
	@$(MAKE) --no-print-directory split-bank-proof-planted FAST_TAG=$(SPLIT_TAG)

.PHONY: split-bank-proof split-bank-proof-bad

ifeq ($(FAST_TAG),$(SPLIT_TAG))

BANK_PROOF_SCRIPT  = split/bank_proof/bank_proof.sh
BANK_PROOF_BUILD   = $(FAST_BUILD)/bank_proof
BANK_PROOF_WRAPPER = $(FAST_SOURCE)/rtl/hvx_bank_ram.v
BANK_PROOF_SOURCES = $(METAL_SOURCE)/rtl/hvx_bank_ram.v \
                     $(FAST_SOURCE)/rtl/hvx_clock_gate.v \
                     macros/fakeregfile_128x64.v \
                     macros/fakeregfile_64x64.v

# Planted wrappers and the assertion each must fail
BANK_PROOF_CASES = bank_select_inverted:read_data_equal_after_read \
                   bank_write_both_halves:memory_words_equal \
                   bank_select_unregistered:read_data_equal_while_held

split-bank-proof-check: $(METAL_DESIGN_JSON) $(FAST_DESIGN_JSON)
	@$(BANK_PROOF_SCRIPT) $(BANK_PROOF_BUILD)/wrapper $(BANK_PROOF_WRAPPER) $(BANK_PROOF_SOURCES)

split-bank-proof-planted: $(METAL_DESIGN_JSON) $(FAST_DESIGN_JSON)
	@mkdir -p $(BANK_PROOF_BUILD)/planted
	@for entry in $(BANK_PROOF_CASES); do \
	    name=$${entry%%:*}; \
	    assertion=$${entry#*:}; \
	    planted=$(BANK_PROOF_BUILD)/planted/$$name.v; \
	    sed -f tests/cases/$$name.sed $(BANK_PROOF_WRAPPER) > $$planted || exit 1; \
	    if cmp -s $(BANK_PROOF_WRAPPER) $$planted; then \
	        echo "$$name: tests/cases/$$name.sed changed nothing"; \
	        exit 1; \
	    fi; \
	    scripts/expect_failure.sh $$name "$$assertion fails" \
	        $(BANK_PROOF_SCRIPT) $(BANK_PROOF_BUILD)/$$name $$planted $(BANK_PROOF_SOURCES) || exit 1; \
	done

.PHONY: split-bank-proof-check split-bank-proof-planted

endif
