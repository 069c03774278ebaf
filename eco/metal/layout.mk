# ============================================================================
# layout.mk  Release 1.3 as a metal-only ECO on release 1.2
# ============================================================================

# The Makefile does not include this file. Up to commit 169d3cf these
# rules, then part of eco/metal.mk, built release 1.3 as a metal-only ECO
# on release 1.2's spare cells, and run signoff-169d3cf signed off that
# layout. Release 1.2's layout changed with the stager's credit decision,
# so the names in edit.tcl no longer match it, and release 1.3 is laid out
# anew by eco/metal_layout.mk.

METAL_EDIT          = eco/metal/edit.tcl
METAL_DIR           = $(METAL_BUILD)/metal
METAL_PATCH_ODB     = $(METAL_DIR)/$(DESIGN)_metal_patch.odb
METAL_PATCH_DEF     = $(METAL_DIR)/$(DESIGN)_metal_patch.def
METAL_FINAL_DIR     = $(METAL_BUILD)/final
METAL_FINAL_ODB     = $(METAL_FINAL_DIR)/$(DESIGN)_final.odb
METAL_FINAL_DEF     = $(METAL_FINAL_DIR)/$(DESIGN)_final.def
METAL_FINAL_GDS     = $(METAL_FINAL_DIR)/$(DESIGN)_final.gds
METAL_FINAL_NETLIST = $(METAL_FINAL_DIR)/$(DESIGN)_final.v

METAL_THREADS       = 8

# The layout rules belong to the release's build alone
ifeq ($(BUILD),build/$(DESIGN))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(METAL_PATCH_ODB) $(METAL_FINAL_ODB): PNR_THREADS = $(METAL_THREADS)

$(METAL_STAMPS)/metal_patch.sha: $(SPARE_FINAL_ODB) FORCE | $(METAL_STAMPS)
	$(call backend_stamp,$(METAL_EDIT) $(SPARE_FINAL_ODB),flow/metal_patch.tcl $(ROUTE_HOOK))

$(METAL_PATCH_ODB): $(METAL_STAMPS)/metal_patch.sha
	$(call layout_stage,flow/metal_patch.tcl,$(SPARE_FINAL_ODB),$(METAL_DIR),$(DESIGN)_metal_patch,$(BACKEND_ENV) \
	    METAL_EDIT='$(METAL_EDIT)')

$(METAL_PATCH_DEF): $(METAL_PATCH_ODB)

# Views as for the release. Every row is full already, so the fill step
# places nothing.
$(METAL_STAMPS)/metal_final.sha: $(METAL_PATCH_ODB) FORCE | $(METAL_STAMPS)
	$(call backend_stamp,$(METAL_PATCH_ODB),flow/finish.tcl flow/gds_pins.py $(GDS_HOOK))

$(METAL_FINAL_ODB): $(METAL_STAMPS)/metal_final.sha
	$(call layout_stage,flow/finish.tcl,$(METAL_PATCH_ODB),$(METAL_FINAL_DIR),$(DESIGN)_final,$(BACKEND_ENV) \
	    FINAL_NETLIST='$(METAL_FINAL_NETLIST)' FINAL_LEF='$(METAL_FINAL_DIR)/$(DESIGN).lef' \
	    FINAL_GDS='$(METAL_FINAL_GDS)')

$(METAL_FINAL_DEF) $(METAL_FINAL_GDS) $(METAL_FINAL_NETLIST): $(METAL_FINAL_ODB)

metal-final: $(METAL_FINAL_DEF) $(METAL_FINAL_GDS)

# Nets whose wiring differs from release 1.2, measured on the patched
# layout ahead of sign-off
metal-nets: $(METAL_PATCH_DEF)
	@python3 scripts/changed_nets.py --start $(SPARE_FINAL_DEF) --final $(METAL_PATCH_DEF) \
	    --out $(METAL_DIR)/changed_wiring.txt

endif

.PHONY: metal-final metal-nets

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The synthesized release 1.3 netlist and the final netlist against the
# release 1.3 RTL, and the final netlist against the synthesized one
metal-equivalence: metal-synth
	@test -r $(METAL_FINAL_NETLIST) || { echo "metal-equivalence: no netlist at $(METAL_FINAL_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory equivalence BUILD=$(METAL_BUILD) RTL_FILES='$(METAL_RTL_FILES)'
	@echo "equivalence of $(METAL_FINAL_NETLIST) with the release 1.3 RTL"
	@$(MAKE) --no-print-directory metal-equivalence-final BUILD=$(METAL_BUILD) RTL_FILES='$(METAL_RTL_FILES)'
	@echo "equivalence of $(METAL_FINAL_NETLIST) with $(METAL_SYNTH_NETLIST)"
	@EQUIV_SCAN_OUTPUTS='$(SCAN_OUTPUT_PORTS)' $(EQUIV_NETLISTS_RUN) $(METAL_BUILD)/equivalence/netlist \
	    $(METAL_SYNTH_NETLIST) $(METAL_FINAL_NETLIST) free $(METAL_BUILD)/synth/stages

metal-equivalence-final:
	@$(EQUIV_RUN) $(METAL_BUILD)/equivalence/final $(METAL_FINAL_NETLIST) scanned $(METAL_BUILD)/synth/stages

.PHONY: metal-equivalence metal-equivalence-final

# ----------------------------------------------------------------------------
# Project checks on the release 1.3 layout
# ----------------------------------------------------------------------------

METAL_CHECK_VARS = BUILD=$(METAL_BUILD) RTL_FILES='$(METAL_RTL_FILES)' \
                   BENCH_FILES='$(METAL_BENCH_FILES)' \
                   FINAL_NETLIST=$(METAL_FINAL_NETLIST) SCAN_NETLIST=$(METAL_FINAL_NETLIST) \
                   FINAL_DEF=$(METAL_FINAL_DEF) MEASURE_DEF=$(METAL_FINAL_DEF) \
                   SCAN_CHAINS_JSON=$(SCAN_CHAINS_JSON) \
                   MEASURE_SPEF_DIR=$(METAL_SIGNOFF_DIR)/parasitics \
                   SIGNOFF_RUN_DIR=$(METAL_SIGNOFF_DIR) \
                   SIM_DIR=build/sim-metal MEASURE_SCRATCH=build/measure-metal \
                   XCHECK_BENCH=$(METAL_SOURCE)/tb/hvx_xcheck_tb.sv \
                   SHIFT_BENCH=$(METAL_SOURCE)/tb/hvx_shift_tb.sv \
                   GATE_BENCH=$(METAL_SOURCE)/tb/hvx_gate_check.sv \
                   POWER_BENCH='$(METAL_BENCH_FILES) $(METAL_SOURCE)/tb/hvx_activity_window.sv'

# Spare coverage of release 1.3 counts the spares left unused
METAL_SPARE_VARS = SPARE_BUILD=$(METAL_BUILD) SPARE_FINAL_DEF=$(METAL_FINAL_DEF) \
                   SPARE_FINAL_NETLIST=$(METAL_FINAL_NETLIST) SPARE_SIGNOFF_DIR=$(METAL_SIGNOFF_DIR) \
                   SPARE_COVERAGE_UNUSED=1

metal-checks: $(METAL_DESIGN_JSON)
	@status=0; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) $(METAL_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory gate-check-bad $(METAL_CHECK_VARS) GATE_CASES='$(METAL_GATE_CASES)' || status=1; \
	$(MAKE) --no-print-directory spare-coverage $(METAL_SPARE_VARS) || status=1; \
	$(MAKE) --no-print-directory metal-equivalence-bad || status=1; \
	exit $$status

metal-reports: $(METAL_DESIGN_JSON)
	@$(MAKE) --no-print-directory hold-report power-report $(METAL_CHECK_VARS)

.PHONY: metal-checks metal-reports

# ----------------------------------------------------------------------------
# Hand-off views of release 1.3
# ----------------------------------------------------------------------------

METAL_HANDOFF_VARS = BUILD=$(METAL_BUILD) SIGNOFF_RUN_DIR=$(METAL_SIGNOFF_DIR) HANDOFF_SIGNOFF=$(METAL_SIGNOFF_DIR) \
                     SPARE_BUILD=$(METAL_BUILD) SPARE_REPORT_DEF=$(METAL_FINAL_DEF)

metal-handoff:
	@test -r $(METAL_FINAL_ODB) || { echo "metal-handoff: no layout at $(METAL_FINAL_ODB)"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory -o $(METAL_FINAL_ODB) handoff $(METAL_HANDOFF_VARS) || status=1; \
	$(MAKE) --no-print-directory -o $(METAL_FINAL_ODB) handoff-sdc-check $(METAL_HANDOFF_VARS) || status=1; \
	exit $$status

METAL_LAYOUT_IMAGE = doc/img/$(DESIGN)_metal_layout.png

metal-image:
	@$(MAKE) --no-print-directory -o $(METAL_FINAL_ODB) layout-image BUILD=$(METAL_BUILD) \
	    LAYOUT_IMAGE=$(METAL_LAYOUT_IMAGE) LAYOUT_IMAGE_SMALL=$(METAL_LAYOUT_IMAGE:.png=_small.png)
	@$(MAKE) --no-print-directory -o $(METAL_FINAL_ODB) layout-cells-image BUILD=$(METAL_BUILD) \
	    LAYOUT_CELLS_IMAGE=doc/img/$(DESIGN)_metal_cells_small.png

.PHONY: metal-handoff metal-image

# A spare inverter spliced before an output port of the final netlist, and
# the flags of read bits 4 and 5 swapped, must each make the proof against
# the synthesized netlist find a difference. Moving one flag alone leaves
# the other unread, and the proof then ends without an answer.
METAL_EQUIV_DIR      = $(METAL_BUILD)/equivalence
METAL_EQUIV_BAD_PORT = out0_valid
METAL_EQUIV_BAD_PIN  = --move spare_g040_oai22_0 B2 no_credit_1_n --move spare_g040_nor2_0 B no_credit_0_n

metal-equivalence-bad:
	@test -r $(METAL_FINAL_NETLIST) || { echo "metal-equivalence-bad: no netlist at $(METAL_FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(METAL_EQUIV_DIR)/bad
	@python3 tests/cases/spare_bad_netlist.py --netlist $(METAL_FINAL_NETLIST) --port $(METAL_EQUIV_BAD_PORT) \
	    --out $(METAL_EQUIV_DIR)/bad/$(DESIGN)_spliced.v
	@EQUIV_SCAN_OUTPUTS='$(SCAN_OUTPUT_PORTS)' scripts/expect_failure.sh metal-equivalence-bad "differs from" \
	    $(EQUIV_NETLISTS_RUN) $(METAL_EQUIV_DIR)/bad/synth $(METAL_SYNTH_NETLIST) \
	    $(METAL_EQUIV_DIR)/bad/$(DESIGN)_spliced.v free $(METAL_BUILD)/synth/stages
	@python3 tests/cases/metal_bad_netlist.py --netlist $(METAL_FINAL_NETLIST) $(METAL_EQUIV_BAD_PIN) \
	    --out $(METAL_EQUIV_DIR)/bad/$(DESIGN)_flag_moved.v
	@EQUIV_SCAN_OUTPUTS='$(SCAN_OUTPUT_PORTS)' scripts/expect_failure.sh metal-equivalence-flag "differs from" \
	    $(EQUIV_NETLISTS_RUN) $(METAL_EQUIV_DIR)/bad/flag $(METAL_SYNTH_NETLIST) \
	    $(METAL_EQUIV_DIR)/bad/$(DESIGN)_flag_moved.v free $(METAL_BUILD)/synth/stages

.PHONY: metal-equivalence-bad

# ----------------------------------------------------------------------------
# New paths of release 1.3
# ----------------------------------------------------------------------------

# Routed length and the worst setup and hold slack through each added net,
# in the functional mode on sign-off's extraction of the final layout
METAL_PATH_CORNERS = SS TT FF
METAL_PATH_FILES   = $(foreach corner,$(METAL_PATH_CORNERS),$(METAL_DIR)/paths_$(corner).tsv)

metal-paths: $(METAL_PATH_FILES)

$(METAL_DIR)/paths_%.tsv: $(PAIR_LIBS) FORCE
	@test -r $(METAL_DIR)/changed_wiring.txt || { echo "metal-paths: run make metal-nets first"; exit 1; }
	@$(MEASURE_ENV) MEASURE_DEF='$(METAL_FINAL_DEF)' MEASURE_CORNER='$*' MEASURE_OUT='$@' \
	    MEASURE_SDC='$(FUNC_SDC)' MEASURE_SPEF='$(METAL_SIGNOFF_DIR)/parasitics/$*.spef' \
	    MEASURE_LIB_FILES='$(strip $(call pair_libs,$(LIB_FILES_$*)))' \
	    METAL_NETS='$(METAL_DIR)/changed_wiring.txt' \
	    $(PAIR_RUN) scripts/metal_paths.tcl > $(basename $@).log 2>&1 \
	    || { tail -20 $(basename $@).log; exit 1; }
	@tail -1 $(basename $@).log

.PHONY: metal-paths
