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

# A word gate held open must pass edges in the idle run
FAST_GATE_CASES += stager_word_gate_open:g_word[0].u_word_gate.u_cell.u_gate_probe%passes%an%edge%while%the%block%is%idle

# Every register loads as in release 2.0. The planted case leaves reset out
# of the word gates' enable.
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

endif
