# ============================================================================
# floorplan_check.mk  Release 4.0's floorplan check on a misplaced macro
# ============================================================================

# Copies of release 4.0's placed layout, each with one macro of a column
# moved, must fail the floorplan check on that column: half 1 of
# destination 0's bank 1 moved 5 um east, and half 1 of destination 3's
# bank 0 mirrored into the north row.
SPLIT_PARTNER_MOVE_sideways     = --macro 'g_dest[0].u_queue.g_bank[1].u_ram.g_half[1].u_macro' --dx 5
SPLIT_PARTNER_MOVE_other_row    = --macro 'g_dest[3].u_queue.g_bank[0].u_ram.g_half[1].u_macro' --other-row
SPLIT_PARTNER_SYMPTOM_sideways  = bank 0/1 half 1 at x
SPLIT_PARTNER_SYMPTOM_other_row = bank 3/0 half 1 [0-9.-]* um from half 0

split-floorplan-check-bad:
	@$(MAKE) --no-print-directory split-floorplan-partner FAST_TAG=$(SPLIT_TAG)

.PHONY: split-floorplan-check-bad

ifeq ($(FAST_TAG),$(SPLIT_TAG))

split-floorplan-partner:
	@$(MAKE) --no-print-directory split-floorplan-partner-check $(FAST_VARS)

SPLIT_PARTNER_LAYOUT ?= $(PLACED_DEF)
SPLIT_PARTNER_DIR     = $(BUILD)/check/partner

# Arguments: case
define split_partner_case
	@python3 tests/cases/floorplan_partner_moved.py --input $(SPLIT_PARTNER_LAYOUT) \
	    --output $(SPLIT_PARTNER_DIR)/$(1).def --lef $(MACRO_LEF) $(SPLIT_PARTNER_MOVE_$(1))
	@env CHECK_FLOORPLAN_DEF='$(PDN_DIR)/$(DESIGN)_pdn.def' CHECK_PLACED_DEF='$(SPLIT_PARTNER_DIR)/$(1).def' \
	    CHECK_CHAINS='$(SCAN_CHAINS_JSON)' $(CHECK_ENV) $(CHECK_RUN) > $(SPLIT_PARTNER_DIR)/$(1).log 2>&1; \
	status=$$?; grep -E '^(FAIL|check_floorplan)' $(SPLIT_PARTNER_DIR)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "split-floorplan-check-bad: $(1) passed the check"; exit 1; fi; \
	grep -q '^FAIL  macro_columns .*$(SPLIT_PARTNER_SYMPTOM_$(1))' $(SPLIT_PARTNER_DIR)/$(1).log || \
	    { echo "split-floorplan-check-bad: $(1) failed without '$(SPLIT_PARTNER_SYMPTOM_$(1))'"; exit 1; }; \
	echo "split-floorplan-check-bad: $(1) failed as expected"
endef

split-floorplan-partner-check:
	@mkdir -p $(SPLIT_PARTNER_DIR)
	$(call split_partner_case,sideways)
	$(call split_partner_case,other_row)

.PHONY: split-floorplan-partner split-floorplan-partner-check

endif
