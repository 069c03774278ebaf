# ============================================================================
# Makefile  Build of the exchanger from RTL to sign-off
# ============================================================================

DESIGN          = hvx
BUILD           = build/$(DESIGN)
STAMPS          = $(BUILD)/stamps

SYNTH_DIR       = $(BUILD)/synth
SYNTH_NETLIST   = $(SYNTH_DIR)/$(DESIGN)_synth.v
CLOCK_SDC       = $(SYNTH_DIR)/$(DESIGN)_clocks.sdc
EQUIV_DIR       = $(BUILD)/equivalence

PLACED_DEF     ?= $(BUILD)/place/$(DESIGN)_place.def
PLACED_NETLIST ?= $(BUILD)/place/$(DESIGN)_place.v
FINAL_DEF      ?= $(BUILD)/final/$(DESIGN)_final.def
FINAL_GDS      ?= $(BUILD)/final/$(DESIGN)_final.gds

.DEFAULT_GOAL  := synth
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/config.mk
-include flow/flow.mk
-include flow/backend.mk
-include flow/handoff.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/measure.mk
-include eco/eco.mk
-include eco/spare.mk
-include eco/metal.mk
-include fast/fast.mk
-include eco/metal_layout.mk
-include idle/idle.mk
-include split/split.mk
-include split/bank_proof.mk
-include split/bench_identity.mk
-include split/lef_compare.mk
-include split/floorplan_check.mk
-include compact/compact.mk
-include compact/lef_compare.mk
-include scripts/region_density.mk
-include scripts/joined_inputs.mk
-include scripts/port_reach.mk
-include scripts/bank_pin_access.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on a stamp holding the hashes of its input files and the
# text of its settings. The stamp is replaced only when that content changes,
# so a new date alone never redoes a stage. The folder is made while the
# recipe is expanded, because the settings file is written then.
define content_stamp
	$(shell mkdir -p $(@D))$(file >$@.settings,$(2))
	@sha256sum $(1) > $@.new
	@cat $@.settings >> $@.new && rm $@.settings
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Clock-only constraints, used until the functional constraints exist
define CLOCK_SDC_TEXT
create_clock -name iclk -period $(ICLK_PERIOD) [get_ports iclk]
create_clock -name eclk -period $(ECLK_PERIOD) [get_ports eclk]
create_clock -name rclk -period $(RCLK_PERIOD) [get_ports rclk]
create_clock -name tclk -period $(TCLK_PERIOD) [get_ports tclk]
set_clock_groups -asynchronous -group {iclk eclk} -group {rclk} -group {tclk}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -setup 70 -from [get_clocks iclk] -to [get_clocks eclk]
set_clock_uncertainty -setup 70 -from [get_clocks eclk] -to [get_clocks iclk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
endef

SYNTH_SDC    = $(if $(wildcard $(FUNC_SDC)),$(FUNC_SDC),$(CLOCK_SDC))
SYNTH_INPUTS = design.json $(RTL_FILES) $(SYNTH_SCRIPT) \
               $(wildcard constraints/*.sdc constraints/*.tcl)

synth: $(SYNTH_NETLIST)

$(STAMPS) $(SYNTH_DIR):
	@mkdir -p $@

$(STAMPS)/synth.sha: FORCE | $(STAMPS)
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_RUN) $(if $(wildcard $(FUNC_SDC)),,$(CLOCK_SDC_TEXT)))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha | $(SYNTH_DIR)
	$(if $(wildcard $(FUNC_SDC)),,$(file >$(CLOCK_SDC),$(CLOCK_SDC_TEXT)))
	@echo "synthesis of $(DESIGN) into $(SYNTH_DIR), log in synth.log"
	@$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_LOG_NOTES) $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cells_by_unit.txt $(SYNTH_DIR)/vt_share.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_INPUTS = design.json $(RTL_FILES) $(EQUIV_FILES)

equivalence: $(EQUIV_DIR)/synth/pass

equivalence-placed: $(EQUIV_DIR)/placed/pass

$(STAMPS)/equivalence-synth.sha: $(SYNTH_NETLIST) FORCE | $(STAMPS)
	$(call content_stamp,$(SYNTH_NETLIST) $(EQUIV_INPUTS),$(EQUIV_RUN))

$(STAMPS)/equivalence-placed.sha: $(PLACED_NETLIST) $(SYNTH_NETLIST) FORCE | $(STAMPS)
	$(call content_stamp,$(PLACED_NETLIST) $(SYNTH_NETLIST) $(EQUIV_INPUTS),$(EQUIV_RUN))

$(EQUIV_DIR)/synth/pass: $(STAMPS)/equivalence-synth.sha
	@echo "equivalence of $(SYNTH_NETLIST) with the RTL"
	@$(EQUIV_RUN) $(EQUIV_DIR)/synth $(SYNTH_NETLIST) synth $(SYNTH_DIR)/stages

# The placed netlist carries the scan chains, so it is proved in shift-free
# function with the scan outputs left out.
$(EQUIV_DIR)/placed/pass: $(STAMPS)/equivalence-placed.sha
	@echo "equivalence of $(PLACED_NETLIST) with the RTL"
	@$(EQUIV_RUN) $(EQUIV_DIR)/placed $(PLACED_NETLIST) scanned $(SYNTH_DIR)/stages

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

flow-ci: synth place equivalence-placed early floorplan-check

# The function checks of sign-off, coverage from RTL freeze on, then the flow
# through placement. An item listed in signoff/pending leaves the verdict
# open without failing it.
SIGNOFF_CI_CHECKS = lock,design,bench,coverage,mutants

ci:
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_CI_CHECKS) -j 8 --out build/signoff/ci
	$(MAKE) flow-ci
	$(MAKE) floorplan-check-bad floorplan-check-overfull handoff-check-bad gate-check gate-check-bad
	$(MAKE) metal-source metal-layout-source
	signoff run signoff/$(METAL_NAME).toml --only lock,design,bench -j 8 --out build/signoff/ci-metal
	$(MAKE) metal-bench-on-release
	$(MAKE) fast-ci
	$(MAKE) idle-ci
	$(MAKE) compact-ci
	$(MAKE) split-ci

# The project's own checks of what sign-off does not measure. They run after
# sign-off, which leaves the parasitics that the clock measurements read.
SIGNOFF_SCRIPTS = measure scan-shift xcheck-final power-ratio gate-check

# Release 1.0's own placement, which releases 1.1 and 1.2 keep, holds its
# port registers beside their pins
SIGNOFF_PLACE_CHECKS = port-reach port-beside port-reach-bad

# SIGNOFF_FLAGS takes --record, which renews runs/signoff.csv, or --release.
SIGNOFF_FLAGS =

# Each release is signed off before the next, since release 1.1 starts
# from release 1.0's layout and sign-off's extraction of it, and release
# 1.2 from release 1.1's layout and sign-off's timing of it. Release 1.3 is
# laid out anew after them. The 1.25 GHz grade is built anew from release
# 1.3's sources, so it runs beside that chain, with its log shown at the
# end, and release 2.1 follows it, since its proof and abstract compare with
# release 2.0's. Releases 3.0 and 4.0 are also built anew from release
# 1.3's sources, and follow release 2.1 in the same chain, so that no more
# than two sign-off runs share the machine.
signoff: $(FINAL_DEF) $(FINAL_GDS) equivalence
	@status=0; \
	mkdir -p build/signoff; \
	{ $(MAKE) fast-signoff > build/signoff/$(FAST_NAME).log 2>&1; grade_status=$$?; \
	  $(MAKE) idle-signoff > build/signoff/$(FAST_NAME)_idle.log 2>&1 || grade_status=1; \
	  $(MAKE) compact-signoff > build/signoff/$(DESIGN)_compact.log 2>&1 || grade_status=1; \
	  $(MAKE) split-signoff > build/signoff/$(DESIGN)_split.log 2>&1 || grade_status=1; \
	  exit $$grade_status; } & grade=$$!; \
	signoff run signoff/$(DESIGN).toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(SIGNOFF_SCRIPTS) $(SIGNOFF_PLACE_CHECKS) || status=1; \
	$(MAKE) eco-final eco-equivalence || status=1; \
	signoff run signoff/$(ECO_NAME).toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) spare-final spare-equivalence || status=1; \
	signoff run signoff/$(SPARE_NAME).toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) spare-checks || status=1; \
	$(MAKE) metal-signoff || status=1; \
	wait $$grade || status=1; \
	cat build/signoff/$(FAST_NAME).log build/signoff/$(FAST_NAME)_idle.log build/signoff/$(DESIGN)_compact.log \
	    build/signoff/$(DESIGN)_split.log; \
	exit $$status

clean:
	rm -rf $(BUILD) build/signoff

FORCE:

.PHONY: synth equivalence equivalence-placed early flow-ci ci signoff clean FORCE
