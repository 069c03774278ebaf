# ============================================================================
# handoff.mk  Views and constraints for chip integration
# ============================================================================

HANDOFF_DIR = $(BUILD)/handoff

handoff: final
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $(FINAL_DIR)/$(DESIGN).lef $(FINAL_DIR)/$(DESIGN)_final.v $(HANDOFF_DIR)/
	cp $(FINAL_VIEWS) $(FINAL_VIEWS:.lib=.spef) $(HANDOFF_DIR)/
	cp constraints/$(DESIGN)_common.sdc constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)

.PHONY: handoff
