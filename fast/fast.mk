# ============================================================================
# fast.mk  Release 2.0, the 1.25 GHz grade of release 1.3
# ============================================================================

FAST_NAME          = $(DESIGN)_fast
FAST_BUILD         = build/$(DESIGN)-fast
FAST_SOURCE        = $(FAST_BUILD)/source
FAST_STAMPS        = $(FAST_BUILD)/fast-stamps
FAST_PATCHES       = $(sort $(wildcard fast/*.patch))
FAST_DESIGN_JSON   = $(FAST_SOURCE)/design.json
FAST_RTL_FILES     = $(addprefix $(FAST_SOURCE)/,$(RTL_FILES))
FAST_BENCH_FILES   = $(addprefix $(FAST_SOURCE)/,$(BENCH_FILES))
FAST_SIGNOFF_DIR   = build/signoff/$(FAST_NAME)
FAST_FINAL_DEF     = $(FAST_BUILD)/final/$(DESIGN)_final.def
FAST_FINAL_NETLIST = $(FAST_BUILD)/final/$(DESIGN)_final.v

# Pipe clocks (ps). The bench clocks the logic 1 ps faster, since at exactly
# 800 ps one rclk cycle is the whole period over which rclk and iclk edges
# repeat, and the bench spaces register accesses by that period.
FAST_PERIOD        = 800
FAST_PERIOD_NS     = 0.8
FAST_BENCH_PERIOD  = 0.799

# Lowest insertion that still matches the pipes' trees: 5% of the period
# less the 25 ps port spread below 350 ps
FAST_INSERTION_LEAST = 335

# Every setting that differs from the release. The clock tree, gate, mux
# and pad cells are named in the RVT flavour, so they keep it.
FAST_VARS = BUILD=$(FAST_BUILD) \
            RTL_FILES='$(FAST_RTL_FILES)' \
            BENCH_FILES='$(FAST_BENCH_FILES)' \
            ICLK_PERIOD=$(FAST_PERIOD) ECLK_PERIOD=$(FAST_PERIOD) \
            VT_LIST='LVT RVT SLVT' \
            FUNC_SDC=constraints/hvx_fast_func.sdc \
            SHIFT_SDC=constraints/hvx_fast_shift.sdc \
            CLOCK_INSERTION_LEAST=$(FAST_INSERTION_LEAST) \
            INSERTION_LEAST=$(FAST_INSERTION_LEAST) \
            SIGNOFF_RUN_DIR=$(FAST_SIGNOFF_DIR) \
            MEASURE_SPEF_DIR=$(FAST_SIGNOFF_DIR)/parasitics \
            POWER_DESIGN=$(FAST_DESIGN_JSON)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Release 1.1's patches, then release 1.3's, then the grade's own
fast-source: $(FAST_DESIGN_JSON)

$(FAST_STAMPS):
	@mkdir -p $@

$(FAST_STAMPS)/fast_source.sha: FORCE | $(FAST_STAMPS)
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCHES) $(METAL_PATCHES) $(FAST_PATCHES) scripts/eco_design.py,$(FAST_PERIOD_NS) $(FAST_BENCH_PERIOD))

$(FAST_DESIGN_JSON): $(FAST_STAMPS)/fast_source.sha
	@rm -rf $(FAST_SOURCE) && mkdir -p $(FAST_SOURCE)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(FAST_SOURCE)
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(FAST_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(FAST_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py $(FAST_SOURCE)/design.json $(FAST_SOURCE) \
	    --pipe-period-ns $(FAST_PERIOD_NS) \
	    --bench-period-ns $(FAST_BENCH_PERIOD)

.PHONY: fast-source

# ----------------------------------------------------------------------------
# Synthesis, layout and equivalence
# ----------------------------------------------------------------------------

# The release's own stages, in the grade's build folder
FAST_STAGES = synth floorplan place cts route final equivalence equivalence-placed

$(addprefix fast-,$(FAST_STAGES)): fast-%: $(FAST_DESIGN_JSON)
	@$(MAKE) --no-print-directory $* $(FAST_VARS)

fast-floorplan-check: $(FAST_DESIGN_JSON)
	@$(MAKE) --no-print-directory floorplan-check $(FAST_VARS)

fast-early: fast-place
	signoff run signoff/$(FAST_NAME).toml --early $(FAST_BUILD)/place/$(DESIGN)_place.def

.PHONY: $(addprefix fast-,$(FAST_STAGES)) fast-floorplan-check fast-early
