# ============================================================================
# region_density.mk  Density by region and routes across the band
# ============================================================================

REGION_DEF       ?= $(PLACED_DEF)
REGION_REPORT    ?= $(BUILD)/region/region_density.txt
REGION_SCRATCH   ?= $(BUILD)/region
CROSSING_DEF     ?= $(firstword $(wildcard $(FINAL_DEF) $(PLACED_DEF)))
CROSSING_REPORT  ?= $(BUILD)/region/band_crossings.txt
CROSSING_LAYERS  ?= $(SIGNAL_LAYERS)
REGION_THREADS    = 4

REGION_SETTINGS   = TECH_LEF CELL_LEFS MACRO_LEF
REGION_ENV        = env $(call settings,$(REGION_SETTINGS))

# Arguments: script, log, variable settings
define region_session
	@mkdir -p $(dir $(2))
	@$(REGION_ENV) $(3) $(PNR_RUN) $(1) > $(2) 2>&1; status=$$?; \
	grep -v -E '^(\[INFO|OpenROAD|Features|This program|Components)' $(2); exit $$status
endef

# ----------------------------------------------------------------------------
# Density by region
# ----------------------------------------------------------------------------

region-density: PNR_THREADS = $(REGION_THREADS)
region-density:
	@test -r '$(REGION_DEF)' || { echo "region-density: no layout to read ('$(REGION_DEF)')"; exit 1; }
	$(call region_session,scripts/region_density.tcl,$(basename $(REGION_REPORT)).log, \
	    REGION_DEF='$(REGION_DEF)' REGION_REPORT='$(REGION_REPORT)')

# ----------------------------------------------------------------------------
# Nets and tracks across the middle band
# ----------------------------------------------------------------------------

band-crossings: PNR_THREADS = $(REGION_THREADS)
band-crossings:
	@test -r '$(CROSSING_DEF)' || { echo "band-crossings: no layout to read ('$(CROSSING_DEF)')"; exit 1; }
	$(call region_session,scripts/band_crossings.tcl,$(basename $(CROSSING_REPORT)).log, \
	    CROSSING_DEF='$(CROSSING_DEF)' CROSSING_REPORT='$(CROSSING_REPORT)' CROSSING_LAYERS='$(CROSSING_LAYERS)')

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The density report must fail on a copy of the layout without its rows,
# and the crossing count on the floorplan, whose cells are not placed yet.
REGION_BAD_DEF = $(REGION_SCRATCH)/bad/no_rows.def

region-density-bad: PNR_THREADS = $(REGION_THREADS)
region-density-bad:
	@test -r '$(REGION_DEF)' || { echo "region-density-bad: no layout to read ('$(REGION_DEF)')"; exit 1; }
	@mkdir -p $(dir $(REGION_BAD_DEF))
	@grep -v '^ROW ' '$(REGION_DEF)' > $(REGION_BAD_DEF)
	@$(REGION_ENV) REGION_DEF='$(REGION_BAD_DEF)' REGION_REPORT='$(REGION_SCRATCH)/bad/no_rows.txt' \
	    scripts/expect_failure.sh region-density-bad "no rows in" \
	    $(PNR_RUN) scripts/region_density.tcl
	@$(REGION_ENV) CROSSING_DEF='$(FLOORPLAN_DIR)/$(DESIGN)_floorplan.def' \
	    CROSSING_REPORT='$(REGION_SCRATCH)/bad/floorplan_crossings.txt' CROSSING_LAYERS='$(CROSSING_LAYERS)' \
	    scripts/expect_failure.sh band-crossings-bad "nets have unplaced pins" \
	    $(PNR_RUN) scripts/band_crossings.tcl

.PHONY: region-density band-crossings region-density-bad
