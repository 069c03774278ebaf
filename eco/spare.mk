# ============================================================================
# spare.mk  Release 1.2, spare cells on the release 1.1 layout
# ============================================================================

SPARE_NAME          = $(DESIGN)_spare
SPARE_BUILD         = build/$(DESIGN)-spare
SPARE_STAMPS        = $(SPARE_BUILD)/spare-stamps
SPARE_DIR           = $(SPARE_BUILD)/spare
SPARE_PLAN          = $(SPARE_DIR)/plan.json
SPARE_EDIT          = $(SPARE_DIR)/edit.tcl
SPARE_PATCH_ODB     = $(SPARE_DIR)/$(DESIGN)_spare_patch.odb
SPARE_FINAL_DIR     = $(SPARE_BUILD)/final
SPARE_FINAL_ODB     = $(SPARE_FINAL_DIR)/$(DESIGN)_final.odb
SPARE_FINAL_DEF     = $(SPARE_FINAL_DIR)/$(DESIGN)_final.def
SPARE_FINAL_GDS     = $(SPARE_FINAL_DIR)/$(DESIGN)_final.gds
SPARE_FINAL_NETLIST = $(SPARE_FINAL_DIR)/$(DESIGN)_final.v
SPARE_FINAL_LEF     = $(SPARE_FINAL_DIR)/$(DESIGN).lef
SPARE_SIGNOFF_DIR   = build/signoff/$(SPARE_NAME)

# Each layout session of the spares runs on at most this many threads
SPARE_THREADS       = 4

# Clock domains and hold slack of the start layout, from its sign-off run
SPARE_TIMING        = $(ECO_SIGNOFF_DIR)/timing
SPARE_TIMING_FILES  = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(SPARE_TIMING)/$(mode)/$(corner)/sta.tsv))

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Every logic cell has a whole group within 20 um, every iclk and eclk flop
# a spare flop of its clock within 30 um, and the spares take 2% of the
# standard-cell area.
SPARE_PLAN_RUN = python3 scripts/spare_plan.py \
    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --timing $(SPARE_TIMING) \
    --reach 20 --flop-reach 30 --share 2.0 --flop-clocks iclk eclk rclk $(SPARE_PLAN_OPTIONS)

# Where no clock leaf within reach of a flop can take a spare flop, one
# leaf may take a sink beyond the largest fanout of its driver's cell. A
# plan that finds a leaf for every flop without it is the same with it.
SPARE_PLAN_OPTIONS = --fanout-allowance 1

spare-plan: $(SPARE_EDIT)

$(SPARE_STAMPS)/spare_plan.sha: $(ECO_FINAL_DEF) FORCE | $(SPARE_STAMPS)
	$(call content_stamp,$(ECO_FINAL_DEF) $(SPARE_TIMING_FILES) scripts/spare_plan.py,$(SPARE_PLAN_RUN))

$(SPARE_EDIT): $(SPARE_STAMPS)/spare_plan.sha
	@mkdir -p $(SPARE_DIR)
	$(SPARE_PLAN_RUN) --def $(ECO_FINAL_DEF) --out $(SPARE_PLAN) --edit $@ > $(SPARE_DIR)/plan.log \
	    || { cat $(SPARE_DIR)/plan.log; exit 1; }

$(SPARE_PLAN): $(SPARE_EDIT)

# The layout rules belong to the release's build alone, as those of the
# ECO do.
ifeq ($(BUILD),build/$(DESIGN))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(SPARE_PATCH_ODB) $(SPARE_FINAL_ODB): PNR_THREADS = $(SPARE_THREADS)

$(SPARE_STAMPS)/spare_patch.sha: $(SPARE_EDIT) $(ECO_FINAL_ODB) FORCE | $(SPARE_STAMPS)
	$(call backend_stamp,$(SPARE_EDIT) $(ECO_FINAL_ODB),flow/spare_patch.tcl $(ROUTE_HOOK))

$(SPARE_PATCH_ODB): $(SPARE_STAMPS)/spare_patch.sha
	$(call layout_stage,flow/spare_patch.tcl,$(ECO_FINAL_ODB),$(SPARE_DIR),$(DESIGN)_spare_patch,$(BACKEND_ENV) \
	    SPARE_EDIT='$(SPARE_EDIT)')

# Fill and the final views, as for the release
$(SPARE_STAMPS)/spare_final.sha: $(SPARE_PATCH_ODB) FORCE | $(SPARE_STAMPS)
	$(call backend_stamp,$(SPARE_PATCH_ODB),flow/finish.tcl flow/gds_pins.py $(GDS_HOOK))

$(SPARE_FINAL_ODB): $(SPARE_STAMPS)/spare_final.sha
	$(call layout_stage,flow/finish.tcl,$(SPARE_PATCH_ODB),$(SPARE_FINAL_DIR),$(DESIGN)_final,$(BACKEND_ENV) \
	    FINAL_NETLIST='$(SPARE_FINAL_NETLIST)' FINAL_LEF='$(SPARE_FINAL_LEF)' \
	    FINAL_GDS='$(SPARE_FINAL_GDS)')

$(SPARE_FINAL_DEF) $(SPARE_FINAL_GDS) $(SPARE_FINAL_NETLIST) $(SPARE_FINAL_LEF): $(SPARE_FINAL_ODB)

spare-final: $(SPARE_FINAL_DEF) $(SPARE_FINAL_GDS)

endif

.PHONY: spare-plan spare-final

$(SPARE_STAMPS):
	@mkdir -p $@

# ----------------------------------------------------------------------------
# Project checks on the spare layout
# ----------------------------------------------------------------------------

# The checks of release 1.1 run on the release 1.2 netlist, layout and
# sign-off extraction. RTL, testbench and scan chains are release 1.1's.
SPARE_CHECK_VARS = BUILD=$(SPARE_BUILD) RTL_FILES='$(ECO_RTL_FILES)' \
                   BENCH_FILES='$(ECO_BENCH_FILES)' \
                   FINAL_NETLIST=$(SPARE_FINAL_NETLIST) SCAN_NETLIST=$(SPARE_FINAL_NETLIST) \
                   FINAL_DEF=$(SPARE_FINAL_DEF) MEASURE_DEF=$(SPARE_FINAL_DEF) \
                   SCAN_CHAINS_JSON=$(SCAN_CHAINS_JSON) \
                   MEASURE_SPEF_DIR=$(SPARE_SIGNOFF_DIR)/parasitics \
                   SIGNOFF_RUN_DIR=$(SPARE_SIGNOFF_DIR) \
                   SIM_DIR=build/sim-spare MEASURE_SCRATCH=build/measure-spare \
                   XCHECK_BENCH=$(ECO_SOURCE)/tb/hvx_xcheck_tb.sv \
                   SHIFT_BENCH=$(ECO_SOURCE)/tb/hvx_shift_tb.sv \
                   GATE_BENCH=$(ECO_SOURCE)/tb/hvx_gate_check.sv \
                   POWER_BENCH='$(ECO_BENCH_FILES) $(ECO_SOURCE)/tb/hvx_activity_window.sv'

# The spare coverage check and its planted layouts run with them.
spare-checks: $(ECO_DESIGN_JSON)
	@status=0; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) $(SPARE_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory spare-coverage spare-coverage-bad || status=1; \
	exit $$status

# Reports of record, from the release 1.2 database once it is signed off
spare-reports: $(ECO_DESIGN_JSON)
	@$(MAKE) --no-print-directory hold-report power-report $(SPARE_CHECK_VARS)

.PHONY: spare-checks spare-reports

# ----------------------------------------------------------------------------
# Hand-off views of release 1.2
# ----------------------------------------------------------------------------

# As for release 1.1, the hand-off targets run in the spare build folder
# with its final layout taken as it stands.
SPARE_HANDOFF_VARS = BUILD=$(SPARE_BUILD) SIGNOFF_RUN_DIR=$(SPARE_SIGNOFF_DIR) HANDOFF_SIGNOFF=$(SPARE_SIGNOFF_DIR)

spare-handoff:
	@test -r $(SPARE_FINAL_ODB) || { echo "spare-handoff: no spare layout at $(SPARE_FINAL_ODB)"; exit 1; }
	@$(MAKE) --no-print-directory -o $(SPARE_FINAL_ODB) handoff $(SPARE_HANDOFF_VARS)
	@$(MAKE) --no-print-directory -o $(SPARE_FINAL_ODB) handoff-sdc-check $(SPARE_HANDOFF_VARS)

SPARE_LAYOUT_IMAGE = doc/img/$(DESIGN)_spare_layout.png

spare-image:
	@$(MAKE) --no-print-directory -o $(SPARE_FINAL_ODB) layout-image BUILD=$(SPARE_BUILD) \
	    LAYOUT_IMAGE=$(SPARE_LAYOUT_IMAGE) LAYOUT_IMAGE_SMALL=$(SPARE_LAYOUT_IMAGE:.png=_small.png)
	@$(MAKE) --no-print-directory -o $(SPARE_FINAL_ODB) layout-cells-image BUILD=$(SPARE_BUILD) \
	    LAYOUT_CELLS_IMAGE=doc/img/$(DESIGN)_spare_cells_small.png

.PHONY: spare-handoff spare-image

# Coverage check, spare report and equivalence of release 1.2
-include eco/spare_checks.mk
