# ============================================================================
# fast.mk  Release 2.0, the 1.25 GHz grade of release 1.3
# ============================================================================

# The grade's revisions build through these rules with a tag of their own
FAST_TAG          ?= fast

FAST_NAME          = $(DESIGN)_$(FAST_TAG)
FAST_BUILD         = build/$(DESIGN)-$(subst _,-,$(FAST_TAG))
FAST_SOURCE        = $(FAST_BUILD)/source
FAST_STAMPS        = $(FAST_BUILD)/fast-stamps
FAST_PATCHES       = $(sort $(wildcard fast/*.patch))
FAST_DESIGN_JSON   = $(FAST_SOURCE)/design.json
FAST_RTL_FILES     = $(addprefix $(FAST_SOURCE)/,$(RTL_FILES))
FAST_BENCH_FILES   = $(addprefix $(FAST_SOURCE)/,$(BENCH_FILES))
FAST_SIGNOFF_DIR   = build/signoff/$(FAST_NAME)

# The signed-off layout, with the spare cells
FAST_RELEASE_DIR     = $(FAST_BUILD)/release
FAST_RELEASE_ODB     = $(FAST_RELEASE_DIR)/$(DESIGN)_final.odb
FAST_RELEASE_DEF     = $(FAST_RELEASE_DIR)/$(DESIGN)_final.def
FAST_RELEASE_GDS     = $(FAST_RELEASE_DIR)/$(DESIGN)_final.gds
FAST_RELEASE_NETLIST = $(FAST_RELEASE_DIR)/$(DESIGN)_final.v
FAST_RELEASE_LEF     = $(FAST_RELEASE_DIR)/$(DESIGN).lef

# Pipe clocks (ps)
FAST_PERIOD        = 800
FAST_PERIOD_NS     = 0.8

# Lowest insertion that still matches the pipes' trees. The section 2.4
# method gives 335 ps; sign-off's port window, taken from the clock's mean
# at SS, leaves less lead and gives 342 ps.
FAST_INSERTION_LEAST = 342

# The port budgets count from the registers' mean clock arrival, so
# synthesis must not credit the tree's depth to the inputs, as it does by
# default for ports on a real clock. At 941 ps the release met its ports
# with that credit; at 800 ps the ready inputs then missed by 30 ps after
# the tree.
FAST_SYNTH_FIGURES = derate 0.05 latency 0

# The grade's routed trees came 7.6 ps and 8.2 ps below the placement
# estimate at which the tree stage sizes its pads, below the 342 ps bound,
# and the routed trim can only shorten them. The pads are sized 4 ps high.
FAST_PAD_AIM = 354

# The spare flops on the leaf nets and sign-off's extraction put eclk
# 0.3 ps above the trim's 349.9 ps (run hvx_fast_pass4), so the routed trim
# lands below 348 ps.
FAST_TRIM_UPPER = 348

# Detailed routing starts within 5% of the period on the global routes,
# the bar of the grade's trial placement
FAST_ROUTE_SETUP_LIMIT = 40

# Every setting that differs from the release. The clock tree, gate, mux
# and pad cells are named in the RVT flavour, so they keep it.
FAST_VT_LIST = LVT RVT SLVT

# The scan_en and test_mode trees are held as placement builds them
FAST_HOLD_TEST_NETS = 1

# Design file options of a revision, such as its macro set
FAST_DESIGN_OPTIONS =

# Constraint files of the grade's modes
FAST_FUNC_SDC  = constraints/hvx_fast_func.sdc
FAST_SHIFT_SDC = constraints/hvx_fast_shift.sdc

# Checks that the grade's RTL changes load every register as release 1.3
FAST_PROVE_TARGETS = fast-prove-changes fast-prove-changes-bad

# Sign-off's checks of a revision in CI, and its early sign-off there
FAST_CI_CHECKS = lock,design,bench
FAST_CI_EARLY  = 1

# A revision's own checks after the sign-off scripts, and in CI after the
# early sign-off
FAST_CHECKS_OWN =
FAST_CI_OWN     =

FAST_VARS = BUILD=$(FAST_BUILD) \
            RTL_FILES='$(FAST_RTL_FILES)' \
            BENCH_FILES='$(FAST_BENCH_FILES)' \
            ICLK_PERIOD=$(FAST_PERIOD) ECLK_PERIOD=$(FAST_PERIOD) \
            VT_LIST='$(FAST_VT_LIST)' \
            SYNTH_FIGURES='$(FAST_SYNTH_FIGURES)' \
            FUNC_SDC=$(FAST_FUNC_SDC) \
            SHIFT_SDC=$(FAST_SHIFT_SDC) \
            CLOCK_INSERTION_LEAST=$(FAST_INSERTION_LEAST) \
            ROUTE_SETUP_LIMIT=$(FAST_ROUTE_SETUP_LIMIT) \
            HOLD_TEST_NETS=$(FAST_HOLD_TEST_NETS) \
            CLOCK_PAD_AIM=$(FAST_PAD_AIM) \
            CLOCK_TRIM_UPPER=$(FAST_TRIM_UPPER) \
            INSERTION_LEAST=$(FAST_INSERTION_LEAST) \
            SIGNOFF_RUN_DIR=$(FAST_SIGNOFF_DIR) \
            MEASURE_SPEF_DIR=$(FAST_SIGNOFF_DIR)/parasitics \
            POWER_DESIGN=$(FAST_DESIGN_JSON)

# Release 2.0's own repair and tree settings:
# - Repair may spend up to 10% of cell area for 1% of the period, as in
#   release 2.1. At its own price it took no step on the ready inputs into
#   the egress registers, which held at -7.4 ps on the routed layout, since
#   each step gained less than its area cost, though the die leaves room.
# - Port registers within 20 ps of their interface's mean at SS after the
#   tree stage, in either mode. The valid and skid valid registers each sit
#   on a branch of their own, and the tree left them up to 30.4 ps from
#   their interface's mean at SS in shift mode, against 25 ps.
# - The ready inputs into the merges' egress registers are the grade's
#   closest paths at 800 ps. The routed repair, which changes gates alone,
#   finds no step on them, and the router's extraction reads them up to
#   13 ps above sign-off's, so the flops that capture paths within 20 ps of
#   failing at SS on the routed layout take the SLVT flavour.
# - The SLVT flops hold their scan inputs under 15 ps in shift at FF, which
#   bars their leaves from the spare flops, and left an egress register
#   with no spare flop of its clock within reach. The shift ECO mends hold
#   below 18 ps, the spare plan's 15 ps with room for sign-off's reading.
ifeq ($(FAST_TAG),fast)
FAST_VARS += REPAIR_AREA_PER_PERIOD=10 PORT_REGISTER_AIM=20 FLOP_FLAVOR_MARGIN=20 ECO_SHIFT_HOLD_MARGIN=18
endif

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Release 1.1's patches, then release 1.3's, then the grade's own
fast-source: $(FAST_DESIGN_JSON)

$(FAST_STAMPS):
	@mkdir -p $@

$(FAST_STAMPS)/fast_source.sha: FORCE | $(FAST_STAMPS)
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCHES) $(METAL_PATCHES) $(FAST_PATCHES) scripts/eco_design.py,$(FAST_PERIOD_NS)$(if $(FAST_DESIGN_OPTIONS), $(FAST_DESIGN_OPTIONS)))

$(FAST_DESIGN_JSON): $(FAST_STAMPS)/fast_source.sha
	@rm -rf $(FAST_SOURCE) && mkdir -p $(FAST_SOURCE)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(FAST_SOURCE)
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(FAST_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(FAST_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py $(FAST_SOURCE)/design.json $(FAST_SOURCE) \
	    --pipe-period-ns $(FAST_PERIOD_NS) $(FAST_DESIGN_OPTIONS)

.PHONY: fast-source

# ----------------------------------------------------------------------------
# Synthesis, layout and equivalence
# ----------------------------------------------------------------------------

# The release's own stages, in the grade's build folder
FAST_STAGES = synth floorplan place cts route final equivalence-placed

$(addprefix fast-,$(FAST_STAGES)): fast-%: $(FAST_DESIGN_JSON)
	@$(MAKE) --no-print-directory $* $(FAST_VARS)

fast-floorplan-check: $(FAST_DESIGN_JSON)
	@$(MAKE) --no-print-directory floorplan-check $(FAST_VARS)

.PHONY: $(addprefix fast-,$(FAST_STAGES)) fast-floorplan-check

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Release 1.2's plan of groups and flops, placed on the grade's final
# layout. The plan reads sign-off's timing of that layout, so the grade is
# judged twice: its slack before the spares, then whole with them.
FAST_BASE_SIGNOFF_DIR = build/signoff/$(FAST_NAME)_base
FAST_VARS += SPARE_TIMING=$(FAST_BASE_SIGNOFF_DIR)/timing

fast-spare-final fast-base-timing: $(FAST_DESIGN_JSON)
	@$(MAKE) --no-print-directory $@-stage $(FAST_VARS)

.PHONY: fast-spare-final fast-base-timing

# The hand-off reads the release folder as its final one, and takes the
# layout there as it stands.
ifeq ($(BUILD),$(FAST_BUILD))
ifneq ($(FINAL_DIR),$(FAST_RELEASE_DIR))

FAST_SPARE_DIR  = $(FAST_BUILD)/spare
FAST_SPARE_EDIT = $(FAST_SPARE_DIR)/edit.tcl
FAST_SPARE_ODB  = $(FAST_SPARE_DIR)/$(DESIGN)_spare_patch.odb

# Sign-off's slack of the layout before the spares, judged as it stands.
# The plan needs only its timing records, and the whole sign-off run of
# the layout with the spares judges the slack, so a miss here stops
# nothing; records that are missing do.
$(FAST_STAMPS)/base_timing.sha: $(FINAL_DEF) FORCE | $(FAST_STAMPS)
	$(call content_stamp,$(FINAL_DEF) $(FINAL_GDS) $(BACKEND_SDC) signoff/$(FAST_NAME).toml,)

$(FAST_BASE_SIGNOFF_DIR)/report.json: $(FAST_STAMPS)/base_timing.sha
	-signoff run signoff/$(FAST_NAME).toml -D layout=final --only slack -j 8 --out $(FAST_BASE_SIGNOFF_DIR)
	@test -s $(SPARE_TIMING)/func/SS/sta.tsv || { echo "fast-base-timing: no timing in $(SPARE_TIMING)"; exit 1; }

fast-base-timing-stage: $(FAST_BASE_SIGNOFF_DIR)/report.json

$(FAST_STAMPS)/spare_plan.sha: $(FAST_BASE_SIGNOFF_DIR)/report.json FORCE | $(FAST_STAMPS)
	$(call content_stamp,$(FINAL_DEF) $(SPARE_TIMING_FILES) scripts/spare_plan.py,$(SPARE_PLAN_RUN))

$(FAST_SPARE_EDIT): $(FAST_STAMPS)/spare_plan.sha
	@mkdir -p $(FAST_SPARE_DIR)
	$(SPARE_PLAN_RUN) --def $(FINAL_DEF) --out $(FAST_SPARE_DIR)/plan.json --edit $@ \
	    > $(FAST_SPARE_DIR)/plan.log || { cat $(FAST_SPARE_DIR)/plan.log; exit 1; }

$(FAST_SPARE_ODB) $(FAST_RELEASE_ODB): PNR_THREADS = $(SPARE_THREADS)

$(FAST_STAMPS)/spare_patch.sha: $(FAST_SPARE_EDIT) $(FINAL_ODB) FORCE | $(FAST_STAMPS)
	$(call backend_stamp,$(FAST_SPARE_EDIT) $(FINAL_ODB),flow/spare_patch.tcl $(ROUTE_HOOK))

$(FAST_SPARE_ODB): $(FAST_STAMPS)/spare_patch.sha
	$(call layout_stage,flow/spare_patch.tcl,$(FINAL_ODB),$(FAST_SPARE_DIR),$(DESIGN)_spare_patch,$(BACKEND_ENV) \
	    SPARE_EDIT='$(FAST_SPARE_EDIT)')

$(FAST_STAMPS)/release.sha: $(FAST_SPARE_ODB) FORCE | $(FAST_STAMPS)
	$(call backend_stamp,$(FAST_SPARE_ODB),flow/finish.tcl flow/gds_pins.py $(GDS_HOOK))

$(FAST_RELEASE_ODB): $(FAST_STAMPS)/release.sha
	$(call layout_stage,flow/finish.tcl,$(FAST_SPARE_ODB),$(FAST_RELEASE_DIR),$(DESIGN)_final,$(BACKEND_ENV) \
	    FINAL_NETLIST='$(FAST_RELEASE_NETLIST)' FINAL_LEF='$(FAST_RELEASE_LEF)' \
	    FINAL_GDS='$(FAST_RELEASE_GDS)')

$(FAST_RELEASE_DEF) $(FAST_RELEASE_GDS) $(FAST_RELEASE_NETLIST) $(FAST_RELEASE_LEF): $(FAST_RELEASE_ODB)

fast-spare-final-stage: $(FAST_RELEASE_DEF) $(FAST_RELEASE_GDS)

.PHONY: fast-base-timing-stage fast-spare-final-stage

endif
endif

# ----------------------------------------------------------------------------
# Sign-off and the project's checks
# ----------------------------------------------------------------------------

# The grade's part of make signoff: its layout with the spares, the proofs,
# the sign-off run and the project's checks
fast-signoff:
	@status=0; \
	$(MAKE) --no-print-directory fast-final fast-base-timing fast-spare-final fast-equivalence || status=1; \
	signoff run signoff/$(FAST_NAME).toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	exit $$status

# The final netlist with its spares against the grade's RTL, and against
# the synthesized netlist with the registers paired freely
fast-equivalence: fast-equivalence-placed
	@test -r $(FAST_RELEASE_NETLIST) || { echo "fast-equivalence: no netlist at $(FAST_RELEASE_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory equivalence $(FAST_VARS)
	@echo "equivalence of $(FAST_RELEASE_NETLIST) with the grade's RTL"
	@$(MAKE) --no-print-directory fast-equivalence-release $(FAST_VARS)

fast-equivalence-release:
	@$(EQUIV_RUN) $(FAST_BUILD)/equivalence/release $(FAST_RELEASE_NETLIST) scanned $(FAST_BUILD)/synth/stages

# The bench's idle run of the clock gate check, on the grade's clock.
# Its planted cases add the survivor of sign-off's mutant draw that inverts
# the gating enable in the stagers' root gate term.
FAST_GATE_RUN   = $(GATE_RUN) +period_ns=$(FAST_PERIOD_NS)
FAST_GATE_CASES = $(METAL_GATE_CASES) \
                  stager_root_enable_inverted:passes%an%edge%while%the%block%is%idle

FAST_CHECK_VARS = $(FAST_VARS) \
                  FINAL_NETLIST=$(FAST_RELEASE_NETLIST) SCAN_NETLIST=$(FAST_RELEASE_NETLIST) \
                  FINAL_DEF=$(FAST_RELEASE_DEF) MEASURE_DEF=$(FAST_RELEASE_DEF) \
                  SCAN_CHAINS_JSON=$(FAST_BUILD)/scan/chains.json \
                  SIM_DIR=build/sim-$(FAST_TAG) MEASURE_SCRATCH=build/measure-$(FAST_TAG) \
                  XCHECK_BENCH=$(FAST_SOURCE)/tb/hvx_xcheck_tb.sv \
                  SHIFT_BENCH=$(FAST_SOURCE)/tb/hvx_shift_tb.sv \
                  GATE_BENCH=$(FAST_SOURCE)/tb/hvx_gate_check.sv \
                  GATE_RUN='$(FAST_GATE_RUN)' \
                  POWER_BENCH='$(FAST_BENCH_FILES) $(FAST_SOURCE)/tb/hvx_activity_window.sv'

FAST_SPARE_VARS = SPARE_BUILD=$(FAST_BUILD) SPARE_FINAL_DEF=$(FAST_RELEASE_DEF) \
                  SPARE_FINAL_NETLIST=$(FAST_RELEASE_NETLIST) SPARE_SIGNOFF_DIR=$(FAST_SIGNOFF_DIR) \
                  BUILD=$(FAST_BUILD) VT_LIST='$(FAST_VT_LIST)'

fast-checks: $(FAST_DESIGN_JSON)
	@status=0; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) $(FAST_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory gate-check-bad $(FAST_CHECK_VARS) GATE_CASES='$(FAST_GATE_CASES)' || status=1; \
	$(MAKE) --no-print-directory spare-coverage $(FAST_SPARE_VARS) || status=1; \
	$(MAKE) --no-print-directory $(FAST_PROVE_TARGETS) || status=1; \
	$(if $(FAST_CHECKS_OWN),$(MAKE) --no-print-directory -k $(FAST_CHECKS_OWN) || status=1;) \
	exit $$status

# Reports of record of the grade, beside release 1.3's
fast-reports: $(FAST_DESIGN_JSON)
	@$(MAKE) --no-print-directory hold-report power-report power-units $(FAST_CHECK_VARS) \
	    HOLD_REPORT=runs/$(FAST_TAG)_hold_buffers.txt POWER_REPORT=runs/$(FAST_TAG)_power_report.txt \
	    POWER_UNITS_REPORT=runs/$(FAST_TAG)_power_units.txt

.PHONY: fast-signoff fast-equivalence fast-equivalence-release fast-checks fast-reports

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The grade's function checks on its bench clock, then its flow through
# placement with the floorplan check, the proof of the placed netlist and
# the early sign-off
fast-ci: $(FAST_DESIGN_JSON)
	signoff run signoff/$(FAST_NAME).toml --only $(FAST_CI_CHECKS) -j 8 --out build/signoff/ci-$(FAST_TAG)
	@$(MAKE) --no-print-directory $(FAST_PROVE_TARGETS) fast-gate-check
	@$(MAKE) --no-print-directory fast-place fast-equivalence-placed fast-floorplan-check
	$(if $(filter 1,$(FAST_CI_EARLY)),signoff run signoff/$(FAST_NAME).toml --early $(FAST_BUILD)/place/$(DESIGN)_place.def)
	$(if $(FAST_CI_OWN),@$(MAKE) --no-print-directory $(FAST_CI_OWN))

.PHONY: fast-ci

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of the signed-off layout with its spares, written as release
# 1.3's are and taken from the grade's sign-off run
FAST_HANDOFF_VARS = $(FAST_VARS) \
                    FINAL_DIR=$(FAST_RELEASE_DIR) FINAL_DEF=$(FAST_RELEASE_DEF) \
                    FINAL_GDS=$(FAST_RELEASE_GDS) \
                    FINAL_NETLIST=$(FAST_RELEASE_NETLIST) \
                    HANDOFF_SIGNOFF=$(FAST_SIGNOFF_DIR) \
                    SPARE_BUILD=$(FAST_BUILD) SPARE_REPORT_DEF=$(FAST_RELEASE_DEF)

fast-handoff:
	@test -r $(FAST_RELEASE_ODB) || { echo "fast-handoff: no layout in $(FAST_RELEASE_DIR)"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory -o $(FAST_RELEASE_ODB) handoff $(FAST_HANDOFF_VARS) || status=1; \
	$(MAKE) --no-print-directory -o $(FAST_RELEASE_ODB) handoff-sdc-check $(FAST_HANDOFF_VARS) || status=1; \
	exit $$status

# The spare cell report alone, as the hand-off writes it with the views
fast-spare-report:
	@test -r $(FAST_RELEASE_DEF) || { echo "fast-spare-report: no layout in $(FAST_RELEASE_DIR)"; exit 1; }
	@$(MAKE) --no-print-directory spare-report $(FAST_HANDOFF_VARS)

.PHONY: fast-handoff fast-spare-report

# The grade's abstract must have release 1.3's size and pins, so that it
# drops into the same chip floorplan. A copy with one pin moved must fail.
FAST_LEF_RELEASED = $(METAL_RELEASE_LEF)
FAST_LEF          = $(FAST_RELEASE_LEF)
FAST_LEF_BAD      = $(FAST_RELEASE_DIR)/$(DESIGN)_pin_moved.lef

fast-lef-compare:
	@for released in $(FAST_LEF_RELEASED); do \
	    python3 scripts/lef_compare.py --released $$released --candidate $(FAST_LEF) || exit 1; \
	done
	@sed -f tests/cases/lef_pin_moved.sed $(FAST_LEF) > $(FAST_LEF_BAD)
	@cmp -s $(FAST_LEF) $(FAST_LEF_BAD) && { echo "fast-lef-compare: the planted move changed nothing"; exit 1; } || true
	@scripts/expect_failure.sh fast-lef-compare-bad "pin in0_vector[0] shapes" \
	    python3 scripts/lef_compare.py --released $(firstword $(FAST_LEF_RELEASED)) --candidate $(FAST_LEF_BAD)

.PHONY: fast-lef-compare

# The clock gate check and its planted cases on the grade's RTL alone
fast-gate-check: $(FAST_DESIGN_JSON)
	@$(MAKE) --no-print-directory gate-check gate-check-bad $(FAST_CHECK_VARS) GATE_CASES='$(FAST_GATE_CASES)'

.PHONY: fast-gate-check

# ----------------------------------------------------------------------------
# Proof of the grade's RTL changes
# ----------------------------------------------------------------------------

# Every register of the merges and stagers must load exactly as in release
# 1.3, with each clock gate read as the enable it stands for. The planted
# case takes the test input out of the skid word's load select, so that a
# capture no longer loads it, and must fail.
FAST_PROVE_DIR     = $(FAST_BUILD)/prove
FAST_PROVE_BASE    = $(METAL_SOURCE)
FAST_PROVE_CASE    = merge_skid_load_no_test
FAST_PROVE_FILE    = hvx_merge.v
FAST_PROVE_PROOF   = merge
FAST_PROVE_SYMPTOM = merge: unproven skid_word
FAST_PROVE_BAD     = $(FAST_PROVE_DIR)/bad

fast-prove-changes: $(METAL_DESIGN_JSON) $(FAST_DESIGN_JSON)
	@fast/prove_changes.sh $(FAST_PROVE_BASE)/rtl $(FAST_SOURCE)/rtl $(FAST_PROVE_DIR)/grade

fast-prove-changes-bad: $(METAL_DESIGN_JSON) $(FAST_DESIGN_JSON)
	@rm -rf $(FAST_PROVE_BAD) && mkdir -p $(FAST_PROVE_BAD)/rtl
	@cp $(FAST_SOURCE)/rtl/*.v $(FAST_PROVE_BAD)/rtl/
	@sed -f tests/cases/$(FAST_PROVE_CASE).sed $(FAST_SOURCE)/rtl/$(FAST_PROVE_FILE) > $(FAST_PROVE_BAD)/rtl/$(FAST_PROVE_FILE)
	@cmp -s $(FAST_SOURCE)/rtl/$(FAST_PROVE_FILE) $(FAST_PROVE_BAD)/rtl/$(FAST_PROVE_FILE) && { echo "fast-prove-changes-bad: the case changed nothing"; exit 1; } || true
	@scripts/expect_failure.sh fast-prove-changes-bad "$(FAST_PROVE_SYMPTOM)" \
	    fast/prove_changes.sh $(FAST_PROVE_BASE)/rtl $(FAST_PROVE_BAD)/rtl $(FAST_PROVE_BAD)/work $(FAST_PROVE_PROOF)

.PHONY: fast-prove-changes fast-prove-changes-bad

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

FAST_LAYOUT_IMAGE = doc/img/$(DESIGN)_$(FAST_TAG)_layout.png

fast-image:
	@$(MAKE) --no-print-directory -o $(FAST_RELEASE_ODB) layout-image $(FAST_HANDOFF_VARS) \
	    LAYOUT_IMAGE=$(FAST_LAYOUT_IMAGE) LAYOUT_IMAGE_SMALL=$(FAST_LAYOUT_IMAGE:.png=_small.png)
	@$(MAKE) --no-print-directory -o $(FAST_RELEASE_ODB) layout-cells-image $(FAST_HANDOFF_VARS) \
	    LAYOUT_CELLS_IMAGE=doc/img/$(DESIGN)_$(FAST_TAG)_cells_small.png

.PHONY: fast-image

# The clock, cell and hold-cell measurements of the grade alone
fast-measure: $(FAST_DESIGN_JSON)
	@$(MAKE) --no-print-directory measure $(FAST_CHECK_VARS)

.PHONY: fast-measure
