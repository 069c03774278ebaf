# ============================================================================
# measure.mk  Clock, area, hold-cell and slew measurements of a layout
# ============================================================================

MEASURE_DIR      = $(BUILD)/measure
MEASURE_SCRATCH  = build/measure

# The routed layout once it exists, else the latest checkpoint
MEASURE_DEF     ?= $(firstword $(wildcard $(FINAL_DEF) $(BUILD)/cts/$(DESIGN)_cts.def $(PLACED_DEF)))
MEASURE_PYTHON   = python3

# Sessions run one thread each, so make -j4 keeps to four.
MEASURE_THREADS  = 1

# ----------------------------------------------------------------------------
# Limits of the specification
# ----------------------------------------------------------------------------

SKEW_CLOCKS      = iclk eclk
SKEW_LIMIT       = 80
PORT_SPREAD      = 25
INSERTION        = 350
INSERTION_LEAST  = 328
SLVT_LIMIT       = 32
HOLD_AREA_LIMIT  = 8

# ----------------------------------------------------------------------------
# Corners, modes and interfaces
# ----------------------------------------------------------------------------

MEASURE_CORNERS  = SS TT FF
MEASURE_MODES    = func shift
TEST_CLOCK       = tclk
PIPE_CLOCKS      = iclk eclk rclk

LIB_FILES_SS     = $(SLOW_LIB_FILES)
LIB_FILES_TT     = $(TYPICAL_LIB_FILES)
LIB_FILES_FF     = $(FAST_LIB_FILES)
SDC_func         = $(FUNC_SDC)
SDC_shift        = $(SHIFT_SDC)

# Interface name and its port pattern
MEASURE_INTERFACES = ingress0 in0_*  ingress1 in1_*  ingress2 in2_*  ingress3 in3_* \
                     egress0  out0_* egress1  out1_* egress2  out2_* egress3  out3_* \
                     register reg_*

# Sign-off's extraction of the routed layout, one file a corner
MEASURE_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics

# Hold repair names its buffers hold<N>. Delay cells are found by master.
HOLD_CELL_NAMES    = hold*
HOLD_DELAY_MASTERS = HB*
SLVT_SUFFIX        = _SL

MEASURE_SETTINGS = TECH_LEF CELL_LEFS MACRO_LEF PLATFORM_DIR PLACE_DONT_USE SLOW_LIB_FILES
MEASURE_ENV      = env $(call settings,$(MEASURE_SETTINGS))

# ----------------------------------------------------------------------------
# Clock tree sessions
# ----------------------------------------------------------------------------

# One session a mode and corner, with that corner's libraries alone.
# Arguments: layout, mode, corner, record, constraints, parasitics, and
# the interfaces where they are not the block's own
define clock_session
	@mkdir -p $(dir $(4))
	@test -r '$(1)' || { echo "measure: no layout to read ('$(1)')"; exit 1; }
	@echo "clock tree: $(2) $(3) of $(1)"
	@$(MEASURE_ENV) MEASURE_DEF='$(1)' MEASURE_MODE='$(2)' MEASURE_CORNER='$(3)' \
	    MEASURE_OUT='$(4)' MEASURE_SDC='$(5)' MEASURE_SPEF='$(6)' \
	    MEASURE_LIB_FILES='$(strip $(LIB_FILES_$(3)))' MEASURE_RCX_RULES='$(RCX_RULES)' \
	    MEASURE_TEST_CLOCK='$(TEST_CLOCK)' MEASURE_CLOCKS='$(PIPE_CLOCKS)' \
	    MEASURE_INTERFACES='$(strip $(or $(7),$(MEASURE_INTERFACES)))' \
	    $(PNR_RUN) scripts/clock_tree.tcl > $(basename $(4)).log 2>&1 \
	    || { tail -20 $(basename $(4)).log; exit 1; }
endef

CLOCK_SESSIONS = $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS), \
                   $(MEASURE_SCRATCH)/clock_tree_$(mode)_$(corner).txt))

session_mode   = $(word 1,$(subst _, ,$(1)))
session_corner = $(word 2,$(subst _, ,$(1)))
session_spef   = $(if $(filter $(FINAL_DEF),$(MEASURE_DEF)),$(MEASURE_SPEF_DIR)/$(1).spef)

$(MEASURE_SCRATCH)/clock_tree_%.txt: PNR_THREADS = $(MEASURE_THREADS)
$(MEASURE_SCRATCH)/clock_tree_%.txt: FORCE
	$(call clock_session,$(MEASURE_DEF),$(call session_mode,$*),$(call session_corner,$*),$@,$(SDC_$(call session_mode,$*)),$(call session_spef,$(call session_corner,$*)))

CLOCK_JUDGE = --sessions $(MEASURE_SCRATCH) --database '$(MEASURE_DEF)' \
              --modes $(MEASURE_MODES) --corners $(MEASURE_CORNERS)

SKEW_COMMAND = $(MEASURE_PYTHON) scripts/clock_skew.py $(CLOCK_JUDGE) \
               --test-clock $(TEST_CLOCK) --skew-clocks $(SKEW_CLOCKS) \
               --skew-limit $(SKEW_LIMIT) --port-limit $(PORT_SPREAD) \
               --insertion $(INSERTION) --insertion-least $(INSERTION_LEAST) --insertion-corner TT --insertion-mode func \
               --out $(MEASURE_DIR)/clock_skew.json

SLEW_COMMAND = $(MEASURE_PYTHON) scripts/clock_slew.py $(CLOCK_JUDGE) \
               --out $(MEASURE_DIR)/clock_slew.json

measure-clocks: $(CLOCK_SESSIONS)
	@mkdir -p $(MEASURE_DIR)
	@$(SKEW_COMMAND)

measure-slew: $(CLOCK_SESSIONS)
	@mkdir -p $(MEASURE_DIR)
	@$(SLEW_COMMAND)

# ----------------------------------------------------------------------------
# Skew table by pin pair
# ----------------------------------------------------------------------------

# The kit's clock gate passes no rising edge where its enable or test input
# is held at 1, so in shift mode every gated register would go unclocked.
# These sessions read copies of the register libraries with that arc
# condition lifted, which is how sign-off times them.
GATE_CONDITION = when : "(ENA) + (!ENA * SE)";
PAIR_LIB_DIR   = $(MEASURE_SCRATCH)/liberty
pair_libs      = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(PAIR_LIB_DIR)/$(notdir $(lib)),$(lib)))
PAIR_LIBS      = $(filter $(PAIR_LIB_DIR)/%,$(call pair_libs,$(foreach corner,$(MEASURE_CORNERS),$(LIB_FILES_$(corner)))))

$(PAIR_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@grep -q -F '$(GATE_CONDITION)' $< || { echo "measure: $< holds no clock gate condition"; exit 1; }
	@grep -v -F '$(GATE_CONDITION)' $< > $@.tmp && mv $@.tmp $@

PAIR_SESSIONS = $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS), \
                  $(MEASURE_SCRATCH)/clock_pairs_$(mode)_$(corner).txt))
PAIR_RUN      = openroad -no_init -no_splash -exit -threads $(MEASURE_THREADS)

# Sign-off's extraction is required, so a layout other than the final one
# fails here.
$(MEASURE_SCRATCH)/clock_pairs_%.txt: $(PAIR_LIBS) FORCE
	@mkdir -p $(@D)
	@test -r '$(MEASURE_DEF)' || { echo "measure: no layout to read ('$(MEASURE_DEF)')"; exit 1; }
	@echo "skew pairs: $(call session_mode,$*) $(call session_corner,$*) of $(MEASURE_DEF)"
	@$(MEASURE_ENV) MACRO='$(MACRO)' MACRO_CLOCK_PINS='$(MACRO_CLOCK_PINS)' \
	    MEASURE_DEF='$(MEASURE_DEF)' MEASURE_MODE='$(call session_mode,$*)' \
	    MEASURE_CORNER='$(call session_corner,$*)' MEASURE_OUT='$@' \
	    MEASURE_SDC='$(SDC_$(call session_mode,$*))' \
	    MEASURE_SPEF='$(call session_spef,$(call session_corner,$*))' \
	    MEASURE_LIB_FILES='$(strip $(call pair_libs,$(LIB_FILES_$(call session_corner,$*))))' \
	    $(PAIR_RUN) scripts/clock_skew_pairs.tcl > $(basename $@).log 2>&1 \
	    || { tail -20 $(basename $@).log; exit 1; }

SKEW_TABLE_COMMAND = $(MEASURE_PYTHON) scripts/clock_skew.py pairs \
                     --sessions $(MEASURE_SCRATCH) --database '$(MEASURE_DEF)' \
                     --modes $(MEASURE_MODES) --corners $(MEASURE_CORNERS) \
                     --skew-clocks $(SKEW_CLOCKS) --skew-limit $(SKEW_LIMIT) \
                     --out $(MEASURE_DIR)/clock_skew_pairs.json \
                     --report $(MEASURE_DIR)/clock_skew_pairs.rpt

measure-skew-table: $(PAIR_SESSIONS)
	@mkdir -p $(MEASURE_DIR)
	@$(SKEW_TABLE_COMMAND)

# ----------------------------------------------------------------------------
# Utilization and SLVT share
# ----------------------------------------------------------------------------

CELLS_COMMAND = $(MEASURE_PYTHON) scripts/cell_usage.py --def '$(MEASURE_DEF)' \
                --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --slvt-suffix $(SLVT_SUFFIX) \
                --slvt-limit-pct $(SLVT_LIMIT) --out $(MEASURE_DIR)/cell_usage.json

measure-cells:
	@mkdir -p $(MEASURE_DIR)
	@$(CELLS_COMMAND)

# ----------------------------------------------------------------------------
# Hold buffers by cause
# ----------------------------------------------------------------------------

# Arguments: layout, constraints, record
hold_session = $(MEASURE_ENV) MEASURE_DEF='$(1)' MEASURE_SDC='$(2)' MEASURE_OUT='$(3)' \
               HOLD_CELL_NAMES='$(HOLD_CELL_NAMES)' HOLD_DELAY_MASTERS='$(HOLD_DELAY_MASTERS)' \
               MEASURE_CROSS_CLOCKS='$(SKEW_CLOCKS)' \
               $(PNR_RUN) scripts/hold_cells.tcl > $(basename $(3)).log 2>&1 \
               || { tail -20 $(basename $(3)).log; exit 1; }

HOLD_RECORD  = $(MEASURE_SCRATCH)/hold_cells.txt
HOLD_JUDGE   = --limit-pct $(HOLD_AREA_LIMIT) --names '$(HOLD_CELL_NAMES)' \
               --masters '$(HOLD_DELAY_MASTERS)' --cross-clocks $(SKEW_CLOCKS)
HOLD_COMMAND = ( $(call hold_session,$(MEASURE_DEF),$(FUNC_SDC),$(HOLD_RECORD)) ) && \
               $(MEASURE_PYTHON) scripts/hold_buffers.py --cells $(HOLD_RECORD) \
               --database '$(MEASURE_DEF)' $(HOLD_JUDGE) --out $(MEASURE_DIR)/hold_buffers.json \
               --report $(MEASURE_DIR)/hold_buffers.rpt --generator 'make $@'

measure-hold: PNR_THREADS = $(MEASURE_THREADS)
measure-hold:
	@mkdir -p $(MEASURE_DIR) $(MEASURE_SCRATCH)
	@test -r '$(MEASURE_DEF)' || { echo "measure: no layout to read ('$(MEASURE_DEF)')"; exit 1; }
	@$(HOLD_COMMAND)

# The hand-off report is committed, so it names the run that built the
# layout in place of a path in the build. That run must be given, because
# the checkout's own name need not be the layout's.
HOLD_REPORT = runs/hold_buffers.txt

hold-report: PNR_THREADS = $(MEASURE_THREADS)
hold-report:
	@test -n '$(filter command line environment,$(origin RUN_NAME))' \
	    || { echo "hold-report: name the run that built the layout (RUN_NAME=...)"; exit 1; }
	@mkdir -p $(MEASURE_DIR) $(MEASURE_SCRATCH)
	@test -r '$(MEASURE_DEF)' || { echo "measure: no layout to read ('$(MEASURE_DEF)')"; exit 1; }
	@$(call hold_session,$(MEASURE_DEF),$(FUNC_SDC),$(HOLD_RECORD))
	@$(MEASURE_PYTHON) scripts/hold_buffers.py --cells $(HOLD_RECORD) --database '$(MEASURE_DEF)' \
	    $(HOLD_JUDGE) --out $(MEASURE_DIR)/hold_report.json --report $(HOLD_REPORT) \
	    --generator 'make hold-report' --run-name '$(RUN_NAME)'

# ----------------------------------------------------------------------------
# All measurements
# ----------------------------------------------------------------------------

# Every measurement runs, and any failure fails the whole.
measure: PNR_THREADS = $(MEASURE_THREADS)
measure: $(CLOCK_SESSIONS)
	@mkdir -p $(MEASURE_DIR) $(MEASURE_SCRATCH)
	@status=0; \
	$(SKEW_COMMAND) || status=1; echo; \
	$(SLEW_COMMAND) || status=1; echo; \
	$(CELLS_COMMAND) || status=1; echo; \
	$(HOLD_COMMAND) || status=1; \
	exit $$status

.PHONY: measure measure-clocks measure-slew measure-skew-table measure-cells measure-hold hold-report

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each measurement must fail on its bad layout, with the figures that the
# case lists as failing or passing. The layouts are written afresh by
# tests/cases/measure_layouts.py; the expected figures stay in tests/cases.
MEASURE_CASES  = $(MEASURE_SCRATCH)/cases
CLOCK_CASE     = tests/cases/measure_clocks
HOLD_CASE      = tests/cases/measure_hold
CELLS_CASE     = tests/cases/measure_cells
CLOCK_CASE_INTERFACES = ingress0 in0_* egress0 out0_*
CASE_CELL_LEFS = $(sort $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef)

# Arguments: name, command, file of expected result lines
define expect_failure
	@$(2) > $(MEASURE_CASES)/$(1).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|INFO) ' $(MEASURE_CASES)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "$(1): the measurement passed a bad input"; exit 1; fi; \
	while read state figure; do \
	    grep -q "^$$state  $$figure " $(MEASURE_CASES)/$(1).log \
	        || { echo "$(1): $$figure was expected to $$state"; exit 1; }; \
	done < $(3); \
	echo "$(1): failed as planted"
endef

CASE_JUDGE = --sessions $(MEASURE_CASES) --database $(MEASURE_CASES)/measure_clocks/layout.def --modes func --corners TT

measure-bad: PNR_THREADS = $(MEASURE_THREADS)
measure-bad:
	@mkdir -p $(MEASURE_CASES)
	$(MEASURE_PYTHON) tests/cases/measure_layouts.py $(MEASURE_CASES)
	$(call clock_session,$(MEASURE_CASES)/measure_clocks/layout.def,func,TT,$(MEASURE_CASES)/clock_tree_func_TT.txt,$(CLOCK_CASE)/constraints.sdc,,$(CLOCK_CASE_INTERFACES))
	$(call expect_failure,clock_skew,$(MEASURE_PYTHON) scripts/clock_skew.py $(CASE_JUDGE) \
	    --test-clock $(TEST_CLOCK) --skew-clocks $(SKEW_CLOCKS) --skew-limit $(SKEW_LIMIT) \
	    --port-limit $(PORT_SPREAD) --insertion $(INSERTION) --insertion-least $(INSERTION_LEAST) --insertion-corner TT \
	    --insertion-mode func --out $(MEASURE_CASES)/clock_skew.json,$(CLOCK_CASE)/expected_skew)
	$(call expect_failure,clock_slew,$(MEASURE_PYTHON) scripts/clock_slew.py $(CASE_JUDGE) \
	    --out $(MEASURE_CASES)/clock_slew.json,$(CLOCK_CASE)/expected_slew)
	$(call expect_failure,cell_usage,$(MEASURE_PYTHON) scripts/cell_usage.py \
	    --def $(MEASURE_CASES)/measure_cells/layout.def --lef $(TECH_LEF) $(CASE_CELL_LEFS) $(MACRO_LEF) \
	    --slvt-suffix $(SLVT_SUFFIX) --slvt-limit-pct $(SLVT_LIMIT) \
	    --out $(MEASURE_CASES)/cell_usage.json,$(CELLS_CASE)/expected)
	@$(call hold_session,$(MEASURE_CASES)/measure_hold/layout.def,$(HOLD_CASE)/constraints.sdc,$(MEASURE_CASES)/hold_cells.txt)
	@awk -F '\t' '$$1 == "hold" { print $$2, $$5 }' $(MEASURE_CASES)/hold_cells.txt | sort \
	    | diff - $(HOLD_CASE)/expected_causes \
	    || { echo "hold_buffers: causes differ from the planted ones"; exit 1; }
	$(call expect_failure,hold_buffers,$(MEASURE_PYTHON) scripts/hold_buffers.py \
	    --cells $(MEASURE_CASES)/hold_cells.txt --database $(MEASURE_CASES)/measure_hold/layout.def $(HOLD_JUDGE) \
	    --out $(MEASURE_CASES)/hold_buffers.json --report $(MEASURE_CASES)/hold_buffers.rpt \
	    --generator 'make measure-bad',$(HOLD_CASE)/expected)

.PHONY: measure-bad

# ----------------------------------------------------------------------------
# Clock gate fan-out
# ----------------------------------------------------------------------------

# Cell, flops and buffer levels below the gates whose names match
GATE_FANOUT_NAMES  = *.u_port_gate.u_cell *.u_port_data_gate.u_cell *.u_word_gate.u_cell
GATE_FANOUT_EXPECT =

gate-fanout:
	@test -r '$(MEASURE_DEF)' || { echo "gate-fanout: no layout to read ('$(MEASURE_DEF)')"; exit 1; }
	@mkdir -p $(MEASURE_SCRATCH)
	@$(MEASURE_ENV) MEASURE_DEF='$(MEASURE_DEF)' MEASURE_LIB_FILES='$(strip $(LIB_FILES_TT))' \
	    GATE_FANOUT_NAMES='$(GATE_FANOUT_NAMES)' GATE_FANOUT_EXPECT='$(GATE_FANOUT_EXPECT)' \
	    $(PNR_RUN) scripts/gate_fanout.tcl \
	    > $(MEASURE_SCRATCH)/gate_fanout.log 2>&1; status=$$?; \
	grep -E '^(gate|g_|gate_fanout|GATE FANOUT|Error)' $(MEASURE_SCRATCH)/gate_fanout.log; exit $$status

.PHONY: gate-fanout
