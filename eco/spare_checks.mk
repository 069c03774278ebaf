# ============================================================================
# spare_checks.mk  Checks and report of the release 1.2 spare cells
# ============================================================================

# The targets read the layout, netlist and sign-off run as they stand and
# never rebuild them, so a missing input fails.

SPARE_BUILD         ?= build/$(DESIGN)-spare
SPARE_FINAL_DEF     ?= $(SPARE_BUILD)/final/$(DESIGN)_final.def
SPARE_FINAL_NETLIST ?= $(SPARE_BUILD)/final/$(DESIGN)_final.v
SPARE_SIGNOFF_DIR   ?= build/signoff/$(DESIGN)_spare
SPARE_CHECK_DIR     ?= $(SPARE_BUILD)/spare_checks

SPARE_LEFS          = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)

# ----------------------------------------------------------------------------
# Rules of the spare cells
# ----------------------------------------------------------------------------

SPARE_GROUP_DISTANCE = 20
SPARE_FLOP_DISTANCE  = 30
SPARE_AREA_MIN_PCT   = 1
SPARE_AREA_MAX_PCT   = 3

# Flops that need a spare flop of their own clock nearby, as CLOCK=PATTERN
SPARE_FLOP_SCOPE     = iclk=* eclk=* rclk=u_reg_bridge.*
SPARE_FLOP_MASTERS   = DFF* SDF*
SPARE_CLOCKS         = $(filter-out $(TEST_CLOCK),$(CLOCK_PORTS))

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Layout and sign-off run to judge. An empty SPARE_COVERAGE_SIGNOFF leaves
# out the comparison of clock domains with sign-off's timing.
SPARE_COVERAGE_DEF     ?= $(SPARE_FINAL_DEF)
SPARE_COVERAGE_SIGNOFF ?= $(SPARE_SIGNOFF_DIR)

SPARE_COVERAGE = python3 scripts/spare_coverage.py --lef $(SPARE_LEFS) \
                 --group-distance $(SPARE_GROUP_DISTANCE) --flop-distance $(SPARE_FLOP_DISTANCE) \
                 --area-min-pct $(SPARE_AREA_MIN_PCT) --area-max-pct $(SPARE_AREA_MAX_PCT) \
                 --clocks $(SPARE_CLOCKS) --test-clock $(TEST_CLOCK) \
                 --flop-masters $(foreach pattern,$(SPARE_FLOP_MASTERS),'$(pattern)') \
                 --flop-scope $(foreach rule,$(SPARE_FLOP_SCOPE),'$(rule)')

spare-coverage:
	@mkdir -p $(SPARE_CHECK_DIR)
	@$(SPARE_COVERAGE) --def $(SPARE_COVERAGE_DEF) \
	    $(if $(SPARE_COVERAGE_SIGNOFF),--signoff $(SPARE_COVERAGE_SIGNOFF)) \
	    $(if $(SPARE_COVERAGE_UNUSED),--unused-only) \
	    --out $(SPARE_CHECK_DIR)/spare_coverage.json

# Bad layouts written from the judged one, each with the failure that it
# must show: a hole of removed groups around one function cell, a spare
# gate input on the ground rail and the same input floating, and a spare
# flop clocked from its tie
SPARE_CASES = $(SPARE_CHECK_DIR)/cases

spare-coverage-bad:
	@test -r '$(SPARE_COVERAGE_DEF)' || { echo "spare-coverage-bad: no layout at '$(SPARE_COVERAGE_DEF)'"; exit 1; }
	@mkdir -p $(SPARE_CASES)
	@python3 tests/cases/spare_bad_layouts.py --def $(SPARE_COVERAGE_DEF) --lef $(SPARE_LEFS) \
	    --group-distance $(SPARE_GROUP_DISTANCE) \
	    --flop-masters $(foreach pattern,$(SPARE_FLOP_MASTERS),'$(pattern)') --out $(SPARE_CASES)
	@while IFS='	' read case symptom; do \
	    scripts/expect_failure.sh "spare-coverage-bad:$$case" "$$symptom" \
	        $(SPARE_COVERAGE) --def $(SPARE_CASES)/$$case.def --out $(SPARE_CASES)/$$case.json || exit 1; \
	done < $(SPARE_CASES)/cases.txt

.PHONY: spare-coverage spare-coverage-bad

# ----------------------------------------------------------------------------
# Report for chip integration
# ----------------------------------------------------------------------------

SPARE_REPORT_DEF ?= $(SPARE_FINAL_DEF)
SPARE_REPORT     ?= $(HANDOFF_DIR)/$(DESIGN)_spares.csv

spare-report:
	@mkdir -p $(dir $(SPARE_REPORT))
	@python3 scripts/spare_report.py --def $(SPARE_REPORT_DEF) --lef $(SPARE_LEFS) \
	    --clocks $(SPARE_CLOCKS) --test-clock $(TEST_CLOCK) \
	    --flop-masters $(foreach pattern,$(SPARE_FLOP_MASTERS),'$(pattern)') \
	    --generator 'make spare-report' --out $(SPARE_REPORT)

# The hand-off of release 1.2 runs in its own build folder and carries
# the report with its views.
ifeq ($(BUILD),$(SPARE_BUILD))
handoff: spare-report
endif

.PHONY: spare-report

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The final netlist of release 1.2 against the patched RTL of release 1.1,
# as release 1.1's own final netlist is proved, then against release 1.1's
# synthesized netlist with registers matched freely, and against release
# 1.1's final netlist register by register with the scan chains compared.
SPARE_EQUIV_DIR = $(SPARE_BUILD)/equivalence

spare-equivalence: $(ECO_DESIGN_JSON)
	@test -r $(SPARE_FINAL_NETLIST) || { echo "spare-equivalence: no netlist at $(SPARE_FINAL_NETLIST)"; exit 1; }
	@test -r $(ECO_SYNTH_NETLIST) || { echo "spare-equivalence: no netlist at $(ECO_SYNTH_NETLIST)"; exit 1; }
	@test -r $(ECO_FINAL_NETLIST) || { echo "spare-equivalence: no netlist at $(ECO_FINAL_NETLIST)"; exit 1; }
	@echo "equivalence of $(SPARE_FINAL_NETLIST) with the patched RTL"
	@$(MAKE) --no-print-directory spare-equivalence-rtl RTL_FILES='$(ECO_RTL_FILES)'
	@echo "equivalence of $(SPARE_FINAL_NETLIST) with $(ECO_SYNTH_NETLIST)"
	@EQUIV_SCAN_OUTPUTS='$(SCAN_OUTPUT_PORTS)' $(EQUIV_NETLISTS_RUN) $(SPARE_EQUIV_DIR)/synth \
	    $(ECO_SYNTH_NETLIST) $(SPARE_FINAL_NETLIST) free $(ECO_BUILD)/synth/stages
	@echo "equivalence of $(SPARE_FINAL_NETLIST) with $(ECO_FINAL_NETLIST)"
	@EQUIV_SCAN_OUTPUTS= $(EQUIV_NETLISTS_RUN) $(SPARE_EQUIV_DIR)/release \
	    $(ECO_FINAL_NETLIST) $(SPARE_FINAL_NETLIST) paired

spare-equivalence-rtl:
	@$(EQUIV_RUN) $(SPARE_EQUIV_DIR)/final $(SPARE_FINAL_NETLIST) scanned $(ECO_BUILD)/synth/stages

# A spare inverter spliced before an output port must make both netlist
# proofs fail for a difference.
SPARE_EQUIV_BAD_PORT = out0_valid

spare-equivalence-bad:
	@test -r $(SPARE_FINAL_NETLIST) || { echo "spare-equivalence-bad: no netlist at $(SPARE_FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(SPARE_EQUIV_DIR)/bad
	@python3 tests/cases/spare_bad_netlist.py --netlist $(SPARE_FINAL_NETLIST) --port $(SPARE_EQUIV_BAD_PORT) \
	    --out $(SPARE_EQUIV_DIR)/bad/$(DESIGN)_spliced.v
	@EQUIV_SCAN_OUTPUTS='$(SCAN_OUTPUT_PORTS)' scripts/expect_failure.sh spare-equivalence-bad:synth "differs from" \
	    $(EQUIV_NETLISTS_RUN) $(SPARE_EQUIV_DIR)/bad/synth $(ECO_SYNTH_NETLIST) \
	    $(SPARE_EQUIV_DIR)/bad/$(DESIGN)_spliced.v free $(ECO_BUILD)/synth/stages
	@EQUIV_SCAN_OUTPUTS= scripts/expect_failure.sh spare-equivalence-bad:release "differs from" \
	    $(EQUIV_NETLISTS_RUN) $(SPARE_EQUIV_DIR)/bad/release $(ECO_FINAL_NETLIST) \
	    $(SPARE_EQUIV_DIR)/bad/$(DESIGN)_spliced.v paired

.PHONY: spare-equivalence spare-equivalence-rtl spare-equivalence-bad
