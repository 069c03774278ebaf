# ============================================================================
# idle.mk  Release 2.1, idle power recovery of the grade
# ============================================================================

# Release 2.1 builds through the grade's rules under a tag of its own, with
# its patches on top of release 2.0's (make idle-signoff, idle-place, ...)
IDLE_TAG = fast_idle

idle-%:
	@$(MAKE) --no-print-directory fast-$* FAST_TAG=$(IDLE_TAG)

ifeq ($(FAST_TAG),$(IDLE_TAG))

IDLE_BASE_BUILD  = build/$(DESIGN)-fast
IDLE_BASE_SOURCE = $(IDLE_BASE_BUILD)/source

FAST_PATCHES += $(sort $(wildcard idle/*.patch))

# Setup repair may spend 10% of area for 1% of the period. At its own price
# the repair stopped 45.6 ps short on the global routes, on the ready paths
# into merges 1 and 2, with area to spare (run fast-idle-trial-1).
FAST_VARS += REPAIR_AREA_PER_PERIOD=10

# The root muxes keep the cells of release 2.0's first layout. The tree's
# repair is free to size them, and left the eclk mux SLVT where that
# layout had it RVT (fast-idle-trial-2).
FAST_VARS += CLOCK_MUX_CELLS='iclk AO22x2_ASAP7_75t_SL eclk AO22x2_ASAP7_75t_R rclk AO22x2_ASAP7_75t_SL'

# Port registers within 12 ps of their interface's mean after the tree
# stage, as in releases 3.0 and 4.0. At 20 ps the stage left merge 1's
# valid and skid valid registers 14 ps late by its estimate, and the routed
# layout put the skid valid register 25.8 ps from egress 1's mean at SS.
# The flops of the closest paths take the SLVT flavour and shift hold is
# mended below 18 ps, as in release 2.0.
FAST_VARS += PORT_REGISTER_AIM=12 FLOP_FLAVOR_MARGIN=20 ECO_SHIFT_HOLD_MARGIN=18

# The held test-net trees are repaired again after the tree, which sized
# the clock gates on them (hvx_fast_idle_pass1: 56 test inputs over the
# slew limit behind a BUFx2 on test_mode)
FAST_VARS += TEST_NETS_AFTER_TREE=1

# A word gate held open must pass edges in the idle run
FAST_GATE_CASES += stager_word_gate_open:g_word[0].u_word_gate.u_cell.u_gate_probe%passes%an%edge%while%the%block%is%idle

# Every register loads as in release 2.0. The planted case leaves reset off
# the word gates' test input.
FAST_PROVE_BASE    = $(IDLE_BASE_SOURCE)
FAST_PROVE_CASE    = stager_word_gate_no_reset
FAST_PROVE_FILE    = hvx_stager.v
FAST_PROVE_PROOF   = stager
FAST_PROVE_SYMPTOM = stager: unproven input_data

fast-prove-changes fast-prove-changes-bad: $(IDLE_BASE_SOURCE)/design.json

$(IDLE_BASE_SOURCE)/design.json: FORCE
	@$(MAKE) --no-print-directory fast-source FAST_TAG=fast

# Release 2.1 keeps release 2.0's abstract, itself release 1.3's
FAST_LEF_RELEASED += $(IDLE_BASE_BUILD)/release/$(DESIGN).lef

# CI leaves release 2.1's early sign-off to make signoff, to stay within
# its 20 minutes. Its placement takes release 2.0's constraints, outline,
# pins and tap rules, whose early sign-off CI runs.
FAST_CI_EARLY = 0

# The release's goals: idle at most 11.0% of full load, and full load not
# above release 2.0's 23.239 mW (run signoff-ae65749)
FAST_VARS += POWER_LIMIT=11.0 POWER_FULL_LIMIT=23.239

# Two word gates a stager, each over 28 flops through at most two buffer
# levels, which the enable budget allows. Release 2.0's port data gates,
# read as word gates, must fail on their count, and on their one buffer
# level against a bound of none.
IDLE_WORD_GATES = 8 28 2
IDLE_WORD_CHECK = $(MAKE) --no-print-directory gate-fanout $(FAST_CHECK_VARS) \
                  GATE_FANOUT_NAMES='*.u_word_gate.u_cell'
IDLE_WORD_BAD   = $(MAKE) --no-print-directory gate-fanout $(FAST_CHECK_VARS) \
                  MEASURE_DEF=$(IDLE_BASE_BUILD)/release/$(DESIGN)_final.def \
                  GATE_FANOUT_NAMES='*u_stager.u_port_data_gate.u_cell'

fast-word-gates:
	@$(IDLE_WORD_CHECK) GATE_FANOUT_EXPECT='$(IDLE_WORD_GATES)'
	@scripts/expect_failure.sh fast-word-gates-bad:count "4 gates match, expected 8" \
	    $(IDLE_WORD_BAD) GATE_FANOUT_EXPECT='$(IDLE_WORD_GATES)'
	@scripts/expect_failure.sh fast-word-gates-bad:levels "through 1 buffer levels" \
	    $(IDLE_WORD_BAD) GATE_FANOUT_EXPECT='4 28 0'

fast-power-bound-bad:
	@$(MAKE) --no-print-directory power-bound-bad $(FAST_CHECK_VARS)

fast-checks: fast-word-gates fast-power-bound-bad

.PHONY: fast-word-gates fast-power-bound-bad

endif
