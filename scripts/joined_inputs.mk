# ============================================================================
# joined_inputs.mk  Check for cells with two inputs on one net
# ============================================================================

JOINED_INPUTS_NETLIST ?= $(SYNTH_NETLIST)
JOINED_INPUTS_MAX     ?= 0

# Release 1.0's netlist, which CI builds, holds such cells, so the check
# must fail on it
JOINED_INPUTS_BAD     = build/$(DESIGN)/synth/$(DESIGN)_synth.v

joined-inputs:
	@scripts/joined_inputs.py $(or $(NETLIST),$(JOINED_INPUTS_NETLIST)) \
	    --liberty $(SYNTH_LIBS) --max $(JOINED_INPUTS_MAX)

joined-inputs-bad:
	@scripts/expect_failure.sh joined-inputs-bad "AO32x1_ASAP7_75t_R       A2=A3" \
	    scripts/joined_inputs.py $(JOINED_INPUTS_BAD) --liberty $(SYNTH_LIBS) --max 0

.PHONY: joined-inputs joined-inputs-bad
