# ============================================================================
# handoff.mk  Views and constraints for chip integration
# ============================================================================

# The views are taken from the routed layout and the sign-off run as they
# stand, which these targets read and never rebuild. A missing view, or a
# GDS or DEF other than the one that sign-off judged, fails.

HANDOFF_DIR         ?= $(BUILD)/handoff
HANDOFF_SDC_DIR     ?= $(HANDOFF_DIR)
HANDOFF_SIGNOFF     ?= build/signoff/$(DESIGN)
VIEW_CHECK_DIR      ?= $(BUILD)/handoff_check

# The layout check imports KLayout's Python module.
VIEW_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEW_CHECK_PYTHON   ?= python3
VIEW_CHECK_STA      ?= sta

# Sign-off's corner and the cell libraries of each timing view
VIEW_SIGNOFF_CORNER_slow    = SS
VIEW_SIGNOFF_CORNER_typical = TT
VIEW_SIGNOFF_CORNER_fast    = FF
VIEW_LIBRARIES_slow         = $(SLOW_LIB_FILES)
VIEW_LIBRARIES_typical      = $(TYPICAL_LIB_FILES)
VIEW_LIBRARIES_fast         = $(FAST_LIB_FILES)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The parasitics handed off are sign-off's own extraction, which carries the
# kit's via resistance and which sign-off's slack was timed on. The final
# stage's extraction leaves the vias without resistance.
HANDOFF_VIEW_SOURCES = $(FINAL_GDS):$(DESIGN).gds \
                       $(FINAL_LEF):$(DESIGN).lef \
                       $(FINAL_NETLIST):$(DESIGN).v \
                       $(foreach corner,$(VIEW_CORNERS), \
                         $(FINAL_DIR)/$(DESIGN)_$(corner).lib:$(DESIGN)_$(corner).lib \
                         $(HANDOFF_SIGNOFF)/parasitics/$(VIEW_SIGNOFF_CORNER_$(corner)).spef:$(DESIGN)_$(corner).spef)

handoff-views: handoff-sdc $(FINAL_VIEWS)
	@mkdir -p $(HANDOFF_DIR)
	@for pair in $(HANDOFF_VIEW_SOURCES); do \
	    source=$${pair%%:*}; target=$(HANDOFF_DIR)/$${pair##*:}; \
	    test -r "$$source" || { echo "hand-off: no view at $$source"; exit 1; }; \
	    cp "$$source" "$$target"; \
	done
	@cd $(HANDOFF_DIR) && sha256sum $(foreach pair,$(HANDOFF_VIEW_SOURCES),$(lastword $(subst :, ,$(pair)))) \
	    $(DESIGN)_func.sdc $(DESIGN)_shift.sdc > $(DESIGN)_handoff.sha256
	@echo "hand-off views in $(HANDOFF_DIR):"
	@ls $(HANDOFF_DIR)

handoff: handoff-views
	@$(MAKE) --no-print-directory handoff-check

# ----------------------------------------------------------------------------
# Checks of the views handed off
# ----------------------------------------------------------------------------

VIEW_LAYOUT_CHECK = $(VIEW_KLAYOUT_PYTHON) scripts/handoff_check_layout.py --layer-map $(GDS_TECH)

# Each view's port arcs, timed in a bare wrapper with sign-off's drivers,
# loads, uncertainty and derates, against sign-off's slack of the same
# port. Views written from sign-off's parasitics in one-corner sessions
# came within 2.9 ps of sign-off at every corner (run signoff-3a778df), and
# views from the final stage's own extraction, without via resistance,
# within 11.7 ps. The tolerance lies between, so that the wrong parasitics,
# a counted driver or a missing wire delay each fail.
VIEW_TIMING_TOLERANCE = 5
VIEW_TIMING_MODE      = func

VIEW_TIMING_CHECK = $(VIEW_CHECK_PYTHON) scripts/handoff_check_timing.py --sta $(VIEW_CHECK_STA) \
                    --mode $(VIEW_TIMING_MODE) --tolerance $(VIEW_TIMING_TOLERANCE)

handoff-check-layout:
	@mkdir -p $(VIEW_CHECK_DIR)
	@$(VIEW_LAYOUT_CHECK) --lef $(HANDOFF_DIR)/$(DESIGN).lef --def $(FINAL_DEF) \
	    --gds $(HANDOFF_DIR)/$(DESIGN).gds --netlist $(HANDOFF_DIR)/$(DESIGN).v \
	    --signoff-report $(HANDOFF_SIGNOFF)/report.json --out $(VIEW_CHECK_DIR)/layout.json

handoff-check-timing:
	@mkdir -p $(VIEW_CHECK_DIR)
	@$(VIEW_TIMING_CHECK) --signoff $(HANDOFF_SIGNOFF) --work $(VIEW_CHECK_DIR)/timing \
	    $(foreach corner,$(VIEW_CORNERS),--view $(corner) $(VIEW_SIGNOFF_CORNER_$(corner)) \
	      $(HANDOFF_DIR)/$(DESIGN)_$(corner).lib --cells $(corner) $(VIEW_LIBRARIES_$(corner))) \
	    --out $(VIEW_CHECK_DIR)/timing.json

# Both checks run, and either failing fails the whole.
handoff-check:
	@status=0; \
	$(MAKE) --no-print-directory handoff-check-layout || status=1; echo; \
	$(MAKE) --no-print-directory handoff-check-timing || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# A small block is written with one planted fault per case, and the layout
# check must name each fault. The consistent block must pass. The timing
# case is a view whose output and hold arcs disagree with its sign-off
# figures, which were worked out by hand from the consistent view.
VIEW_CASES                = $(VIEW_CHECK_DIR)/cases
VIEW_LAYOUT_CASE_EXPECTED = tests/cases/handoff_layout_expected
VIEW_TIMING_CASE          = tests/cases/handoff_timing
VIEW_TIMING_CASE_CELLS    = $(filter %INVBUF_RVT_SS_nldm_220122.lib.gz,$(SLOW_LIB_FILES))

view_layout_case = $(VIEW_LAYOUT_CHECK) --lef $(VIEW_CASES)/layout/$(1)/handoff_case.lef \
                   --def $(VIEW_CASES)/layout/$(1)/handoff_case.def \
                   --gds $(VIEW_CASES)/layout/$(1)/handoff_case.gds \
                   --netlist $(VIEW_CASES)/layout/$(1)/handoff_case.v \
                   --out $(VIEW_CASES)/layout/$(1)/result.json

view_timing_case = $(VIEW_TIMING_CHECK) --signoff $(VIEW_TIMING_CASE)/signoff \
                   --view $(1) SS $(VIEW_TIMING_CASE)/$(1).lib --cells $(1) $(VIEW_TIMING_CASE_CELLS) \
                   --work $(VIEW_CASES)/timing --out $(VIEW_CASES)/timing/$(1).json

handoff-check-bad:
	@mkdir -p $(VIEW_CASES)/timing
	@$(VIEW_KLAYOUT_PYTHON) tests/cases/handoff_layout_case.py --layer-map $(GDS_TECH) \
	    --out $(VIEW_CASES)/layout
	@$(call view_layout_case,good) > $(VIEW_CASES)/layout/good.log 2>&1 \
	    || { cat $(VIEW_CASES)/layout/good.log; echo "handoff-check-bad: the consistent block failed"; exit 1; }
	@while read fault symptom; do \
	    scripts/expect_failure.sh "handoff-check-bad:$$fault" "$$symptom" \
	        $(call view_layout_case,$$fault) || exit 1; \
	done < $(VIEW_LAYOUT_CASE_EXPECTED)
	@$(call view_timing_case,good) > $(VIEW_CASES)/timing/good.log 2>&1 \
	    || { cat $(VIEW_CASES)/timing/good.log; echo "handoff-check-bad: the consistent view failed"; exit 1; }
	@scripts/expect_failure.sh handoff-check-bad:timing "FAIL  bad q output_setup" \
	    $(call view_timing_case,bad)

.PHONY: handoff handoff-views handoff-check handoff-check-layout handoff-check-timing handoff-check-bad

# The constraints of both modes, written by their own make file. It is read
# here unless the top make file has read it already.
ifeq ($(filter flow/handoff_sdc.mk,$(MAKEFILE_LIST)),)
-include flow/handoff_sdc.mk
endif
