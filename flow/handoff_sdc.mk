# ============================================================================
# handoff_sdc.mk  Self-contained constraints of each mode for integration
# ============================================================================

# The constraints are written from the routed layout and the sign-off run
# as they stand, which these targets read and never rebuild. A missing or
# stale input fails.

# Read once, whichever make file includes it first
ifndef HANDOFF_SDC_MK
HANDOFF_SDC_MK := $(lastword $(MAKEFILE_LIST))

HANDOFF_SDC_DIR        ?= $(BUILD)/handoff
HANDOFF_SDC_WORK       ?= $(BUILD)/handoff_sdc
HANDOFF_SIGNOFF        ?= build/signoff/$(DESIGN)
HANDOFF_DEF            ?= $(FINAL_DEF)
HANDOFF_NETLIST        ?= $(FINAL_NETLIST)
HANDOFF_REPORT          = $(HANDOFF_SIGNOFF)/report.json

HANDOFF_MODES           = func shift
HANDOFF_CORNERS         = SS TT FF
HANDOFF_SDC_func        = $(FUNC_SDC)
HANDOFF_SDC_shift       = $(SHIFT_SDC)
HANDOFF_SDC_SOURCES     = $(FUNC_SDC) $(SHIFT_SDC) constraints/$(DESIGN)_common.sdc
HANDOFF_ARRIVAL_SCRIPT  = $(SYNTH_SDC_DIR)/sdc.tcl
HANDOFF_PYTHON          = python3

# Each session runs this many threads, so make -j multiplies them.
HANDOFF_THREADS         = 2

# The variable in which a timing session names its corner to the files
HANDOFF_CORNER_VARIABLE = $(DESIGN)_corner

# Sign-off's timing sessions run in openroad, where the arrival script picks
# the reference registers by its own rule, so the sessions here do too.
OPENROAD            ?= openroad
STA                 ?= sta
HANDOFF_SESSION      = $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA          = $(STA) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Libraries and parasitics of sign-off
# ----------------------------------------------------------------------------

HANDOFF_LIBS_SS      = $(SLOW_LIB_FILES)
HANDOFF_LIBS_TT      = $(TYPICAL_LIB_FILES)
HANDOFF_LIBS_FF      = $(FAST_LIB_FILES)

# Sign-off's timing reads its own copy of the sequential libraries, in
# which one conditional arc of each clock gate is made plain. With the
# kit's copy the rising edge of tclk stops at the clock gates in shift, so
# the copy is taken wherever the sign-off run holds one.
signoff_libs = $(foreach lib,$(1),$(or $(wildcard $(HANDOFF_SIGNOFF)/liberty$(lib)),$(lib)))

handoff_spef = $(HANDOFF_SIGNOFF)/parasitics/$(1).spef

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One session a corner names the register nearest the mean clock arrival
# there, and one session of all corners names the register for any other.
HANDOFF_LABELS = $(HANDOFF_CORNERS) any

handoff_mode    = $(word 1,$(subst _, ,$(1)))
handoff_label   = $(word 2,$(subst _, ,$(1)))
handoff_corners = $(if $(filter any,$(1)),$(HANDOFF_CORNERS),$(1))

HANDOFF_ENV = HANDOFF_CORNER_VARIABLE='$(HANDOFF_CORNER_VARIABLE)' \
              TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(strip $(CELL_LEFS))' MACRO_LEF='$(MACRO_LEF)' \
              HANDOFF_DEF='$(HANDOFF_DEF)' HANDOFF_ARRIVAL_SCRIPT='$(HANDOFF_ARRIVAL_SCRIPT)' \
              $(foreach corner,$(HANDOFF_CORNERS), \
                HANDOFF_LIBS_$(corner)='$(strip $(call signoff_libs,$(HANDOFF_LIBS_$(corner))))' \
                HANDOFF_SPEF_$(corner)='$(call handoff_spef,$(corner))')

HANDOFF_INPUTS = $(HANDOFF_DEF) $(HANDOFF_SDC_SOURCES) scripts/handoff_sdc.tcl $(HANDOFF_ARRIVAL_SCRIPT) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(corner)) \
                   $(call signoff_libs,$(HANDOFF_LIBS_$(corner))))

# The layout must be the one that sign-off timed.
$(HANDOFF_SDC_WORK)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(HANDOFF_PYTHON) scripts/handoff_sdc_check.py layout --report $(HANDOFF_REPORT) \
	    --layout $(HANDOFF_DEF) --out $(HANDOFF_SDC_WORK)/layout.txt
	$(call content_stamp,$(HANDOFF_INPUTS),$(HANDOFF_ENV) $(HANDOFF_THREADS))

$(HANDOFF_SDC_WORK)/%.facts: $(HANDOFF_SDC_WORK)/inputs.sha
	@echo "hand-off constraints: $(call handoff_mode,$*) session at $(call handoff_label,$*)"
	@env $(HANDOFF_ENV) HANDOFF_STEP=session HANDOFF_SDC='$(HANDOFF_SDC_$(call handoff_mode,$*))' \
	    HANDOFF_CORNERS='$(call handoff_corners,$(call handoff_label,$*))' HANDOFF_FACTS='$@' \
	    $(HANDOFF_SESSION) scripts/handoff_sdc.tcl > $(basename $@).log 2>&1 \
	    || { tail -20 $(basename $@).log; exit 1; }

$(HANDOFF_SDC_DIR)/$(DESIGN)_%.sdc: $(addprefix $(HANDOFF_SDC_WORK)/%_,$(addsuffix .facts,$(HANDOFF_LABELS)))
	@mkdir -p $(@D)
	@env HANDOFF_STEP=write HANDOFF_SDC='$(HANDOFF_SDC_$*)' HANDOFF_ARRIVAL_SCRIPT='$(HANDOFF_ARRIVAL_SCRIPT)' \
	    HANDOFF_CORNER_VARIABLE='$(HANDOFF_CORNER_VARIABLE)' \
	    HANDOFF_FACTS_FILES='$^' HANDOFF_OUT='$@' \
	    HANDOFF_LAYOUT_ID="$$(cat $(HANDOFF_SDC_WORK)/layout.txt)" \
	    tclsh scripts/handoff_sdc.tcl
	@echo "hand-off constraints: $@"

handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(DESIGN)_$(mode).sdc)

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(foreach label,$(HANDOFF_LABELS), \
              $(HANDOFF_SDC_WORK)/$(mode)_$(label).facts))

# ----------------------------------------------------------------------------
# Comparison with sign-off
# ----------------------------------------------------------------------------

# Each hand-off file is timed in OpenSTA, one corner a session, on the
# routed netlist with sign-off's parasitics. Its worst setup and hold must
# fall within the tolerance of sign-off's figures, and the constraints as
# the timer then holds them must read line for line as those that sign-off
# recorded for its session of the same mode and corner.
HANDOFF_CHECK_DIR       ?= $(HANDOFF_SDC_WORK)/check
HANDOFF_CHECK_CORNERS    = SS FF
HANDOFF_TOLERANCE_PS     = 1

# The corner that each session names to the constraints, by default its
# own. The word any takes the register of all corners.
HANDOFF_CHECK_SELECTION ?=

# On-chip variation of the chip's own setup, as sign-off applies it
CHIP_DERATE_EARLY        = 0.95
CHIP_DERATE_LATE         = 1.05

# Arguments: constraints, corner, result
define handoff_check_session
	@mkdir -p $(dir $(3))
	@echo "hand-off check: $(notdir $(1)) at $(2)"
	@env CHECK_DESIGN='$(DESIGN)' CHECK_NETLIST='$(HANDOFF_NETLIST)' CHECK_SDC='$(1)' \
	    CHECK_LIBS='$(strip $(call signoff_libs,$(HANDOFF_LIBS_$(2))))' \
	    CHECK_SPEF='$(call handoff_spef,$(2))' CHECK_CORNER_VARIABLE='$(HANDOFF_CORNER_VARIABLE)' \
	    CHECK_SELECTION='$(or $(HANDOFF_CHECK_SELECTION),$(2))' \
	    CHECK_DERATES='$(CHIP_DERATE_EARLY) $(CHIP_DERATE_LATE)' CHECK_OUT='$(3)' \
	    $(HANDOFF_STA) scripts/handoff_sdc_check.tcl > $(basename $(3)).log 2>&1 \
	    || { tail -20 $(basename $(3)).log; exit 1; }
endef

HANDOFF_COMPARE = $(HANDOFF_PYTHON) scripts/handoff_sdc_check.py compare --report $(HANDOFF_REPORT) \
                  --signoff $(HANDOFF_SIGNOFF) --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
                  --corners $(HANDOFF_CHECK_CORNERS)

HANDOFF_CHECK_RESULTS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
                          $(HANDOFF_CHECK_DIR)/$(mode)_$(corner).txt))

$(HANDOFF_CHECK_DIR)/func_%.txt: $(HANDOFF_SDC_DIR)/$(DESIGN)_func.sdc FORCE
	$(call handoff_check_session,$<,$*,$@)

$(HANDOFF_CHECK_DIR)/shift_%.txt: $(HANDOFF_SDC_DIR)/$(DESIGN)_shift.sdc FORCE
	$(call handoff_check_session,$<,$*,$@)

handoff-sdc-check: $(HANDOFF_CHECK_RESULTS)
	@$(HANDOFF_COMPARE) --results $(HANDOFF_CHECK_DIR) --modes $(HANDOFF_MODES)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# A copy of the functional file with one port delay planted wrong must fail
# the comparison on the setup figures that the port decides, and a file that
# sign-off never timed must fail as the layout.
HANDOFF_BAD_CASE = tests/cases/handoff_sdc_ready_delay.sed
HANDOFF_BAD_DIR  = $(HANDOFF_CHECK_DIR)/bad
HANDOFF_BAD_SDC  = $(HANDOFF_BAD_DIR)/$(DESIGN)_func.sdc

$(HANDOFF_BAD_SDC): $(HANDOFF_SDC_DIR)/$(DESIGN)_func.sdc $(HANDOFF_BAD_CASE) FORCE
	@mkdir -p $(@D)
	@sed -f $(HANDOFF_BAD_CASE) $< > $@
	@diff $< $@ || true
	@test "$$(diff $< $@ | grep -c '^>')" = 1 \
	    || { echo "$(HANDOFF_BAD_CASE) did not change exactly one line"; rm -f $@; exit 1; }

$(HANDOFF_BAD_DIR)/func_%.txt: $(HANDOFF_BAD_SDC) FORCE
	$(call handoff_check_session,$<,$*,$@)

handoff-sdc-check-bad: $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_BAD_DIR)/func_$(corner).txt)
	@scripts/expect_failure.sh handoff-sdc-check-bad "FAIL  setup func SS" \
	    $(HANDOFF_COMPARE) --results $(HANDOFF_BAD_DIR) --modes func
	@scripts/expect_failure.sh handoff-sdc-layout-bad "is not the layout of the sign-off report" \
	    $(HANDOFF_PYTHON) scripts/handoff_sdc_check.py layout --report $(HANDOFF_REPORT) \
	    --layout $(HANDOFF_BAD_SDC) --out $(HANDOFF_BAD_DIR)/layout.txt

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-bad

endif
