# ============================================================================
# metal_layout.mk  Release 1.3 laid out from its sources
# ============================================================================

# Release 1.3 builds through the grade's rules under the tag metal, in a
# build folder of its own, with release 1.0's flow settings. Its sources
# stay in build/hvx-metal/source, where the derivatives read them.
METAL_LAYOUT_VARS = FAST_TAG=$(METAL_TAG) FAST_BUILD=$(METAL_LAYOUT_BUILD)

ifeq ($(FAST_TAG),$(METAL_TAG))

# Release 1.3's sources with no patch of the grade's
FAST_PATCHES =

# Release 1.0's clocks, constraints, flavours and tree settings
FAST_PERIOD            = $(ICLK_PERIOD)
FAST_PERIOD_NS         = 0.941
FAST_FUNC_SDC          = $(FUNC_SDC)
FAST_SHIFT_SDC         = $(SHIFT_SDC)
FAST_VT_LIST           = $(VT_LIST)
FAST_SYNTH_FIGURES     = $(SYNTH_FIGURES)
FAST_INSERTION_LEAST   = $(CLOCK_INSERTION_LEAST)
FAST_PAD_AIM           = $(CLOCK_PAD_AIM)
FAST_TRIM_UPPER        = $(CLOCK_TRIM_UPPER)
FAST_ROUTE_SETUP_LIMIT = $(ROUTE_SETUP_LIMIT)
FAST_HOLD_TEST_NETS    = $(HOLD_TEST_NETS)

# Port registers within 12 ps of their interface's mean after the tree
# stage, as in releases 2.1, 3.0 and 4.0. Without the aim, the layout with
# the port registers beside their pins left merge 1's skid valid register
# 34.7 ps from egress 1's mean at SS, against 25 ps.
FAST_VARS += PORT_REGISTER_AIM=12

FAST_GATE_CASES    = $(METAL_GATE_CASES)
FAST_PROVE_TARGETS = metal-same-source

# Port registers beside their pins on release 1.3's own placement
FAST_CHECKS_OWN += metal-port-reach

metal-port-reach:
	@$(MAKE) --no-print-directory port-reach port-beside $(FAST_VARS) \
	    PORT_REACH_DEF=$(FAST_BUILD)/place/$(DESIGN)_place.def

.PHONY: metal-port-reach

metal-same-source: $(METAL_DESIGN_JSON) $(FAST_DESIGN_JSON)
	@scripts/same_source.sh $(METAL_SOURCE) $(FAST_SOURCE) $(RTL_FILES) $(BENCH_FILES)

.PHONY: metal-same-source

endif

# ----------------------------------------------------------------------------
# Release 1.3 targets
# ----------------------------------------------------------------------------

metal-layout-source:
	@$(MAKE) --no-print-directory fast-source $(METAL_LAYOUT_VARS)

metal-final:
	@$(MAKE) --no-print-directory fast-final fast-base-timing fast-spare-final $(METAL_LAYOUT_VARS)

metal-equivalence:
	@$(MAKE) --no-print-directory fast-equivalence $(METAL_LAYOUT_VARS)

metal-signoff:
	@$(MAKE) --no-print-directory fast-signoff $(METAL_LAYOUT_VARS)

metal-checks:
	@$(MAKE) --no-print-directory fast-checks $(METAL_LAYOUT_VARS)

metal-handoff:
	@$(MAKE) --no-print-directory fast-handoff $(METAL_LAYOUT_VARS)

metal-spare-report:
	@$(MAKE) --no-print-directory fast-spare-report $(METAL_LAYOUT_VARS)

metal-image:
	@$(MAKE) --no-print-directory fast-image $(METAL_LAYOUT_VARS)

metal-measure:
	@$(MAKE) --no-print-directory fast-measure $(METAL_LAYOUT_VARS)

# The reports of record keep release 1.3's file names
metal-reports:
	@$(MAKE) --no-print-directory metal-reports-stage $(METAL_LAYOUT_VARS)

metal-reports-stage: $(FAST_DESIGN_JSON)
	@$(MAKE) --no-print-directory hold-report power-report $(FAST_CHECK_VARS)

.PHONY: metal-layout-source metal-final metal-equivalence metal-signoff metal-checks metal-handoff metal-spare-report \
        metal-image metal-measure metal-reports metal-reports-stage
