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

# Each port delay stands on a reference pin, whose late and early arrival
# are read from port paths timed on sign-off's netlist, parasitics and
# constraints, one session a corner. The session must give those paths
# sign-off's own slack, which it does to 0.001 ps on both releases.
VIEW_SESSION_TOLERANCE = 0.5
VIEW_NETLIST          ?= $(FINAL_NETLIST)

# The resets, scan and test pins (tclk among them) carry bounds or constants
# in functional mode and no port delay, so they have no port check to
# compare. Any other port without a port delay fails the check.
VIEW_TIMING_EXEMPT    = irst_n erst_n rrst_n scan_en scan_in* scan_out* test_mode tclk

VIEW_TIMING_CHECK = $(VIEW_CHECK_PYTHON) scripts/handoff_check_timing.py --sta $(VIEW_CHECK_STA) \
                    --mode $(VIEW_TIMING_MODE) --tolerance $(VIEW_TIMING_TOLERANCE) \
                    --session-tolerance $(VIEW_SESSION_TOLERANCE) --top $(DESIGN) \
                    --netlist $(VIEW_NETLIST) --signoff $(HANDOFF_SIGNOFF) \
                    --exempt $(foreach port,$(VIEW_TIMING_EXEMPT),'$(port)')

view_timing_arguments = --view $(1) $(VIEW_SIGNOFF_CORNER_$(1)) $(2) \
                        --cells $(1) $(call signoff_libs,$(VIEW_LIBRARIES_$(1)))

handoff-check-layout:
	@mkdir -p $(VIEW_CHECK_DIR)
	@$(VIEW_LAYOUT_CHECK) --lef $(HANDOFF_DIR)/$(DESIGN).lef --def $(FINAL_DEF) \
	    --gds $(HANDOFF_DIR)/$(DESIGN).gds --netlist $(HANDOFF_DIR)/$(DESIGN).v \
	    --signoff-report $(HANDOFF_SIGNOFF)/report.json --out $(VIEW_CHECK_DIR)/layout.json

handoff-check-timing:
	@mkdir -p $(VIEW_CHECK_DIR)
	@$(VIEW_TIMING_CHECK) --work $(VIEW_CHECK_DIR)/timing --out $(VIEW_CHECK_DIR)/timing.json \
	    $(foreach corner,$(VIEW_CORNERS),$(call view_timing_arguments,$(corner),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib))

# Both checks run, and either failing fails the whole. The timing check's
# planted view runs with them, so that each hand-off shows it can fail.
handoff-check:
	@status=0; \
	$(MAKE) --no-print-directory handoff-check-layout || status=1; echo; \
	$(MAKE) --no-print-directory handoff-check-timing || status=1; echo; \
	$(MAKE) --no-print-directory handoff-check-timing-bad || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# A small block is written with one planted fault per case, and the layout
# check must name each fault. The consistent block must pass.
VIEW_CASES                = $(VIEW_CHECK_DIR)/cases
VIEW_LAYOUT_CASE_EXPECTED = tests/cases/handoff_layout_expected

view_layout_case = $(VIEW_LAYOUT_CHECK) --lef $(VIEW_CASES)/layout/$(1)/handoff_case.lef \
                   --def $(VIEW_CASES)/layout/$(1)/handoff_case.def \
                   --gds $(VIEW_CASES)/layout/$(1)/handoff_case.gds \
                   --netlist $(VIEW_CASES)/layout/$(1)/handoff_case.v \
                   --out $(VIEW_CASES)/layout/$(1)/result.json

handoff-check-bad:
	@$(VIEW_KLAYOUT_PYTHON) tests/cases/handoff_layout_case.py --layer-map $(GDS_TECH) \
	    --out $(VIEW_CASES)/layout
	@$(call view_layout_case,good) > $(VIEW_CASES)/layout/good.log 2>&1 \
	    || { cat $(VIEW_CASES)/layout/good.log; echo "handoff-check-bad: the consistent block failed"; exit 1; }
	@while read fault symptom; do \
	    scripts/expect_failure.sh "handoff-check-bad:$$fault" "$$symptom" \
	        $(call view_layout_case,$$fault) || exit 1; \
	done < $(VIEW_LAYOUT_CASE_EXPECTED)

# The timing check needs the routed netlist and sign-off's run, so its bad
# views are made from the delivered slow view, each with one arc moved 20 ps
# tighter: the setup arc of a port that sign-off records, and the hold arc
# of a port that it does not. The moved check must fail, and every other
# check must fail or pass as on the delivered view.
VIEW_TIMING_BAD_DIR        = $(VIEW_CHECK_DIR)/timing_bad
VIEW_TIMING_BAD_PIN        = in0_valid
VIEW_TIMING_BAD_HOLD_PIN   = out3_ready
VIEW_TIMING_BAD_CASES      = recorded:$(VIEW_TIMING_BAD_PIN):setup:yes \
                             unrecorded:$(VIEW_TIMING_BAD_HOLD_PIN):hold:no

handoff-check-timing-bad:
	@for case in $(VIEW_TIMING_BAD_CASES); do \
	    name=$$(echo "$$case" | cut -d: -f1); pin=$$(echo "$$case" | cut -d: -f2); \
	    check=$$(echo "$$case" | cut -d: -f3); figure=$$(echo "$$case" | cut -d: -f4); \
	    work=$(VIEW_TIMING_BAD_DIR)/$$name; mkdir -p $$work; \
	    $(VIEW_CHECK_PYTHON) tests/cases/handoff_timing_arc.py --view $(HANDOFF_DIR)/$(DESIGN)_slow.lib \
	        --pin "$$pin" --type $${check}_rising --shift-ps 20 --out $$work/$(DESIGN)_slow.lib || exit 1; \
	    scripts/expect_failure.sh "handoff-check-timing-bad:$$name" "FAIL  slow $$pin $$check:" \
	        $(VIEW_TIMING_CHECK) --work $$work --out $$work/timing.json \
	        $(call view_timing_arguments,slow,$$work/$(DESIGN)_slow.lib) || exit 1; \
	    $(VIEW_CHECK_PYTHON) tests/cases/handoff_timing_planted.py --good $(VIEW_CHECK_DIR)/timing.json \
	        --planted $$work/timing.json --check "$$pin $$check" --signoff-figure $$figure || exit 1; \
	done

# The view writer's timer and sign-off's timer on one AO32 whose A2 and A3
# share a net, beside the same cell on separate inputs
VIEW_TIMER_CASE_DIR = $(VIEW_CHECK_DIR)/shared_input_gate

view-timer-case:
	@mkdir -p $(VIEW_TIMER_CASE_DIR)
	@cd $(VIEW_TIMER_CASE_DIR) && CASE_LIBRARIES='$(SLOW_LIB_FILES)' \
	    CASE_NETLIST=$(CURDIR)/tests/cases/shared_input_gate.v \
	    $(VIEW_CHECK_PYTHON) $(CURDIR)/tests/cases/shared_input_gate.py \
	    --script $(CURDIR)/tests/cases/shared_input_gate.tcl \
	    --view-timer '$(PNR_RUN)' --signoff-timer '$(VIEW_CHECK_STA) -no_init -no_splash -exit'

.PHONY: handoff handoff-views handoff-check handoff-check-layout handoff-check-timing handoff-check-bad \
        handoff-check-timing-bad view-timer-case

# The constraints of both modes, written by their own make file. It is read
# here unless the top make file has read it already.
ifeq ($(filter flow/handoff_sdc.mk,$(MAKEFILE_LIST)),)
-include flow/handoff_sdc.mk
endif
