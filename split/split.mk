# ============================================================================
# split.mk  Release 4.0, release 1.3 on the 64-word register file
# ============================================================================

# Release 4.0 builds release 1.3's function with each bank held in two
# fakeregfile_64x64 macros, through the grade's rules under a tag of its
# own (make split-signoff, split-place, ...). Its settings are the
# release's but for those below; the Siquijor-HVX Specification, section
# 18, gives their reasons.
SPLIT_TAG = split

split-%:
	@$(MAKE) --no-print-directory fast-$* FAST_TAG=$(SPLIT_TAG)

ifeq ($(FAST_TAG),$(SPLIT_TAG))

# Release 1.3's sources with the bank wrapper of two macros
FAST_PATCHES        = split/bank_halves.patch
FAST_DESIGN_OPTIONS = --macros fakeregfile_64x64

# Release 1.3's clocks, constraints and flavours, with the scan ports'
# functional bound at two periods
FAST_PERIOD     = 941
FAST_PERIOD_NS  = 0.941
FAST_FUNC_SDC   = constraints/hvx_split_func.sdc
FAST_SHIFT_SDC  = constraints/hvx_shift.sdc
FAST_VT_LIST    = LVT RVT
FAST_SYNTH_FIGURES = $(SYNTH_FIGURES)

# Bank macros: sixteen, two to a bank, stacked in one column per bank.
# Half 0 (words 0 to 63) stands at the core edge and half 1 toward the
# middle band.
SPLIT_MACRO            = fakeregfile_64x64
SPLIT_MACRO_COUNT      = 16
SPLIT_MACROS_PER_BANK  = 2
SPLIT_MACRO_SLOT       = g_dest\[([0-3])\]\..*g_bank\[([01])\]\..*g_half\[([01])\]\.
SPLIT_MACRO_STACK_GAP  = 0.54

# Outline (um): 1.3 times as tall as wide on the site and row grid, sized
# for 54% at the floorplan with release 1.3's 1.08 um between die and core
SPLIT_DIE_AREA  = 0 0 124.416 161.730
SPLIT_CORE_AREA = 1.08 1.08 123.336 160.650

SPLIT_UTILIZATION = 54
SPLIT_UTILIZATION_TOLERANCE = 1.0

# Placement density over the whole core
SPLIT_PLACE_DENSITY = 0.65

# Insertion at TT: 350 ps at most, not below the bound that sign-off's
# port window at SS leaves on the trial tree, and the routed trim below
# 348 ps
FAST_INSERTION_LEAST = 339
FAST_PAD_AIM         = 345
FAST_TRIM_UPPER      = 348

# Port registers within 12 ps of their interface's mean at SS after the
# tree stage, so that the routed layout keeps them within 20 ps
SPLIT_PORT_REGISTER_AIM = 12

# The bank's read select flop shares the bank's read gate with the macro
# gates, and the second pass clocked it 50 ps after the eclk flops' mean at
# SS, which with the port register aim took eclk's skew to 92.6 ps
SPLIT_GATED_FLOP_AIM = 30

# Detailed routing starts within 5% of the period on the global routes
FAST_ROUTE_SETUP_LIMIT = 47

# Each pipe's input and credit registers in a strip along its quarter of
# the west edge, as in release 3.0
SPLIT_INGRESS_CELLS = g_stager\[@\].u_stager.input_* g_stager\[@\].u_stager.credit?_*
SPLIT_INGRESS_WIDTH = 2.7

# Release 3.0's synthesis rule: no cell with two inputs on one net
SPLIT_EXTRA_DONT_USE = $(COMPACT_EXTRA_DONT_USE)

FAST_VARS += MACRO=$(SPLIT_MACRO) MACRO_COUNT=$(SPLIT_MACRO_COUNT) \
             PORT_REGISTER_AIM=$(SPLIT_PORT_REGISTER_AIM) \
             GATED_FLOP_AIM=$(SPLIT_GATED_FLOP_AIM) \
             MACROS_PER_BANK=$(SPLIT_MACROS_PER_BANK) \
             MACRO_SLOT_REGEXP='$(SPLIT_MACRO_SLOT)' \
             MACRO_STACK_GAP=$(SPLIT_MACRO_STACK_GAP) \
             DIE_AREA='$(SPLIT_DIE_AREA)' CORE_AREA='$(SPLIT_CORE_AREA)' \
             CORE_UTILIZATION=$(SPLIT_UTILIZATION) \
             CHECK_UTILIZATION_TOLERANCE=$(SPLIT_UTILIZATION_TOLERANCE) \
             PLACE_DENSITY=$(SPLIT_PLACE_DENSITY) \
             INGRESS_CELLS='$(SPLIT_INGRESS_CELLS)' \
             INGRESS_WIDTH=$(SPLIT_INGRESS_WIDTH) \
             SYNTH_EXTRA_DONT_USE='$(strip $(SPLIT_EXTRA_DONT_USE))'

# The spare coverage reads the derivative's macro
FAST_SPARE_VARS += MACRO=$(SPLIT_MACRO)

# Release 1.3 builds with the test nets' trees free
FAST_HOLD_TEST_NETS = 0

# The bench's idle run of the clock gate check with release 1.3's cases,
# and a wrapper whose macro gates open on the bank's enables
FAST_GATE_CASES = $(METAL_GATE_CASES)
FAST_GATE_CASES += bank_half_gate_on_bank_enable:u_macro%clocked%without%an%access

# The sources are release 1.3's but for the bank wrapper and its instance
FAST_PROVE_TARGETS = split-same-source

SPLIT_CHANGED_FILES = rtl/hvx_bank_ram.v rtl/hvx_dest_queue.v
SPLIT_SOURCE_BAD    = $(FAST_BUILD)/source_bad

split-same-source-check: $(METAL_DESIGN_JSON) $(FAST_DESIGN_JSON)
	@scripts/same_source.sh $(METAL_SOURCE) $(FAST_SOURCE) \
	    $(filter-out $(SPLIT_CHANGED_FILES),$(RTL_FILES) $(BENCH_FILES))
	@scripts/same_source.sh --differ $(METAL_SOURCE) $(FAST_SOURCE) $(SPLIT_CHANGED_FILES)

split-same-source-bad: $(METAL_DESIGN_JSON) $(FAST_DESIGN_JSON)
	@rm -rf $(SPLIT_SOURCE_BAD) && mkdir -p $(SPLIT_SOURCE_BAD)
	@cp -r $(FAST_SOURCE)/. $(SPLIT_SOURCE_BAD)/
	@sed -i 's/input_valid/input_valid_renamed/' $(SPLIT_SOURCE_BAD)/rtl/hvx_stager.v
	@scripts/expect_failure.sh split-same-source-bad "rtl/hvx_stager.v differs from" \
	    scripts/same_source.sh $(METAL_SOURCE) $(SPLIT_SOURCE_BAD) \
	    $(filter-out $(SPLIT_CHANGED_FILES),$(RTL_FILES) $(BENCH_FILES))

.PHONY: split-same-source-check split-same-source-bad

# Checks of release 4.0's own after the sign-off scripts: the bank proof
# and the bench identity with their planted wrappers, and the routed bank
# pins' access with its planted case. Release 3.0's joined-input, port
# reach and insertion bound checks run too.
FAST_CHECKS_OWN += split-bank-proof split-bank-proof-bad split-bench-identity split-bench-identity-bad \
                   split-pin-access

split-pin-access:
	@$(MAKE) --no-print-directory bank-pin-access bank-pin-access-bad $(FAST_VARS) \
	    PIN_ACCESS_DEF=$(FAST_RELEASE_DEF)

# In CI, the planted floorplan and the bank proof. The bench identity and
# the planted wrappers of both run in make signoff alone, which keeps CI
# within its 20 minutes (1,235 s with the identity at commit c914e2c).
FAST_CI_OWN += split-ci-own

split-ci-own:
	@$(MAKE) --no-print-directory split-floorplan-check-bad split-bank-proof

.PHONY: split-pin-access split-ci-own

endif

split-same-source:
	@$(MAKE) --no-print-directory split-same-source-check split-same-source-bad FAST_TAG=$(SPLIT_TAG)

.PHONY: split-same-source
