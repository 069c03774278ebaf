# ============================================================================
# compact.mk  Release 3.0, the area-recovery derivative of release 1.3
# ============================================================================

# Release 3.0 builds release 1.3's function anew on a smaller outline,
# through the grade's rules under a tag of its own (make compact-signoff,
# compact-place, ...). Its settings are the release's but for those below;
# the Siquijor-HVX Specification, section 17, gives their reasons.
COMPACT_TAG = compact

compact-%:
	@$(MAKE) --no-print-directory fast-$* FAST_TAG=$(COMPACT_TAG)

# The AND-OR and OR-AND cells of five inputs and more are barred, because
# the mapper takes them with inputs tied together wherever they are the
# smaller cover, and the views time such cells pessimistically
COMPACT_EXTRA_DONT_USE = AO32x*_ASAP7* AO33x*_ASAP7* AO331x*_ASAP7* AO332x*_ASAP7* \
                         AO333x*_ASAP7* AO221x*_ASAP7* AO222x*_ASAP7* AO322x*_ASAP7* \
                         OA33x*_ASAP7* OA331x*_ASAP7* OA332x*_ASAP7* OA333x*_ASAP7* \
                         OA221x*_ASAP7*

ifeq ($(FAST_TAG),$(COMPACT_TAG))

# Release 1.3's sources, patches and bench, with no patch of the grade's
FAST_PATCHES =

# Release 1.3's clocks, constraints and flavours
FAST_PERIOD     = 941
FAST_PERIOD_NS  = 0.941
FAST_FUNC_SDC   = constraints/hvx_func.sdc
FAST_SHIFT_SDC  = constraints/hvx_shift.sdc
FAST_VT_LIST    = LVT RVT
FAST_SYNTH_FIGURES = $(SYNTH_FIGURES)

# Outline (um): 1.3 times as tall as wide on the site and row grid, at most
# 14,000 um2 of die, with release 1.3's 1.08 um between die and core
COMPACT_DIE_AREA  = 0 0 103.680 135.000
COMPACT_CORE_AREA = 1.08 1.08 102.600 133.920

# Utilization at the floorplan and its band, for this release alone
COMPACT_UTILIZATION = 66
COMPACT_UTILIZATION_TOLERANCE = 1.5

# Channels narrowed at a higher local density, so that the cut of the
# outline falls on the rows outside them
COMPACT_CHANNEL_DENSITY = 0.66

# Placement density over the whole core
COMPACT_PLACE_DENSITY = 0.76

# Insertion at TT: 350 ps at most, not below the bound that sign-off's
# port window at SS leaves on the trial tree, and the routed trim below
# 348 ps so that the spare flops and sign-off's extraction stay under
# 350 ps. Release 1.0's routed trees came up to 4.7 ps above the tree
# stage's figure, so the pads aim below the trim's bound.
FAST_INSERTION_LEAST = 339
FAST_PAD_AIM         = 345
FAST_TRIM_UPPER      = 348

# Detailed routing starts within 5% of the period on the global routes
FAST_ROUTE_SETUP_LIMIT = 47

# Each pipe's input and credit registers in a strip along its quarter of
# the west edge, since release 1.3 left 17 of them over 20 um from their
# pins
COMPACT_INGRESS_CELLS = g_stager\[@\].u_stager.input_* g_stager\[@\].u_stager.credit?_*
COMPACT_INGRESS_WIDTH = 2.7

FAST_VARS += DIE_AREA='$(COMPACT_DIE_AREA)' CORE_AREA='$(COMPACT_CORE_AREA)' \
             CORE_UTILIZATION=$(COMPACT_UTILIZATION) \
             CHECK_UTILIZATION_TOLERANCE=$(COMPACT_UTILIZATION_TOLERANCE) \
             CHANNEL_DENSITY=$(COMPACT_CHANNEL_DENSITY) \
             PLACE_DENSITY=$(COMPACT_PLACE_DENSITY) \
             INGRESS_CELLS='$(COMPACT_INGRESS_CELLS)' \
             INGRESS_WIDTH=$(COMPACT_INGRESS_WIDTH) \
             SYNTH_EXTRA_DONT_USE='$(strip $(COMPACT_EXTRA_DONT_USE))'

# Release 1.3 builds with the test nets' trees free, where the grade holds
# them
FAST_HOLD_TEST_NETS = 0

# The test nets' trees are repaired once the tree has sized the clock gates,
# and held from then on. Case analysis hides their slew from every later
# repair, and sign-off found 34 enable pins of stager 1's entry gates up to
# 353 ps against the 320 ps limit.
FAST_VARS += TEST_NETS_AFTER_TREE=1

# Port registers within 12 ps of their interface's mean after the tree, as
# in release 4.0. The new layout left egress 0 and 2 at 33.9 ps and 30.9 ps
# from their means in shift mode at SS, against 25 ps.
FAST_VARS += PORT_REGISTER_AIM=12

# The bench's idle run of the clock gate check with release 1.3's cases
FAST_GATE_CASES = $(METAL_GATE_CASES)

# No RTL change: the derivative's sources must be release 1.3's, file for
# file. A copy with one stager register renamed must fail.
FAST_PROVE_TARGETS = compact-same-source

# CI runs release 1.3's bench, and the same-source check proves this
# release's bench and RTL equal to it, so CI leaves out the bench run here
# to stay within its 20 minutes. make signoff runs it.
FAST_CI_CHECKS = lock,design

COMPACT_SOURCE_CHECKED ?= $(FAST_SOURCE)
COMPACT_SOURCE_BAD      = $(FAST_BUILD)/source_bad

compact-same-source-check: $(METAL_DESIGN_JSON) $(FAST_DESIGN_JSON)
	@scripts/same_source.sh $(METAL_SOURCE) $(COMPACT_SOURCE_CHECKED) $(RTL_FILES) $(BENCH_FILES)

compact-same-source-bad: $(METAL_DESIGN_JSON) $(FAST_DESIGN_JSON)
	@rm -rf $(COMPACT_SOURCE_BAD) && mkdir -p $(COMPACT_SOURCE_BAD)
	@cp -r $(FAST_SOURCE)/. $(COMPACT_SOURCE_BAD)/
	@sed -i 's/input_valid/input_valid_renamed/' $(COMPACT_SOURCE_BAD)/rtl/hvx_stager.v
	@scripts/expect_failure.sh compact-same-source-bad "rtl/hvx_stager.v differs from" \
	    scripts/same_source.sh $(METAL_SOURCE) $(COMPACT_SOURCE_BAD) $(RTL_FILES) $(BENCH_FILES)

.PHONY: compact-same-source-check compact-same-source-bad

endif

# Checks of the derivatives of release 1.3 (releases 3.0 and 4.0)
ifneq ($(filter $(FAST_TAG),$(COMPACT_TAG) $(SPLIT_TAG)),)

# Checks of release 3.0's own: no cell with two inputs on one net in the
# synthesized and signed-off netlists, the ingress registers within 20 um
# of their pins and the credit and egress registers within a quarter of
# their edge on the signed-off layout, each with its planted case
FAST_CHECKS_OWN += compact-joined-inputs compact-port-reach compact-insertion-bound
FAST_CI_OWN     += compact-ci-own

COMPACT_JOINED_NETLISTS ?= $(FAST_BUILD)/synth/$(DESIGN)_synth.v $(FAST_RELEASE_NETLIST)
COMPACT_REACH_DEF       ?= $(FAST_RELEASE_DEF)

# The planted cases read release 1.0's netlist and layout, with its macro
PLANTED_MACRO = MACRO=$(MACRO)

compact-joined-inputs:
	@for netlist in $(COMPACT_JOINED_NETLISTS); do \
	    $(MAKE) --no-print-directory joined-inputs NETLIST=$$netlist $(FAST_VARS) || exit 1; \
	done
	@$(MAKE) --no-print-directory joined-inputs-bad $(FAST_VARS) $(PLANTED_MACRO)

compact-port-reach:
	@$(MAKE) --no-print-directory port-reach port-beside $(FAST_VARS) PORT_REACH_DEF=$(COMPACT_REACH_DEF)
	@$(MAKE) --no-print-directory port-reach-bad $(FAST_VARS) $(PLANTED_MACRO)

# The insertion bound derived again on the signed-off tree from sign-off's
# port window at SS (5% of the period) must lie at or below the build's.
# Records cut short, and a bound of 300 ps, below the derived one, must
# fail.
COMPACT_TREE_RECORDS = build/measure-$(FAST_TAG)/clock_tree_func
COMPACT_BOUND_RUN    = python3 scripts/insertion_bound.py --window 47.05 --insertion 350

compact-insertion-bound:
	@$(COMPACT_BOUND_RUN) --slow $(COMPACT_TREE_RECORDS)_SS.txt --typical $(COMPACT_TREE_RECORDS)_TT.txt \
	    --least $(FAST_INSERTION_LEAST)
	@head -n 200 $(COMPACT_TREE_RECORDS)_SS.txt > $(FAST_BUILD)/tree_records_cut.txt
	@scripts/expect_failure.sh compact-insertion-bound-bad:cut "has no flops or no port registers" \
	    $(COMPACT_BOUND_RUN) --slow $(FAST_BUILD)/tree_records_cut.txt --typical $(COMPACT_TREE_RECORDS)_TT.txt
	@scripts/expect_failure.sh compact-insertion-bound-bad:low "lies below" \
	    $(COMPACT_BOUND_RUN) --slow $(COMPACT_TREE_RECORDS)_SS.txt --typical $(COMPACT_TREE_RECORDS)_TT.txt --least 300

# In CI, the same checks on the synthesized netlist and the placed layout
compact-ci-own:
	@$(MAKE) --no-print-directory compact-joined-inputs compact-port-reach \
	    COMPACT_JOINED_NETLISTS=$(FAST_BUILD)/synth/$(DESIGN)_synth.v \
	    COMPACT_REACH_DEF=$(FAST_BUILD)/place/$(DESIGN)_place.def

.PHONY: compact-joined-inputs compact-port-reach compact-insertion-bound compact-ci-own

endif

compact-same-source:
	@$(MAKE) --no-print-directory compact-same-source-check compact-same-source-bad FAST_TAG=$(COMPACT_TAG)

.PHONY: compact-same-source
