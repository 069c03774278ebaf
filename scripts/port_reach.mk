# ============================================================================
# port_reach.mk  Distance from port pins to their registers
# ============================================================================

PORT_REACH_DEF      ?= $(PLACED_DEF)
PORT_REACH_REPORT   ?= $(BUILD)/check/port_reach.txt
PORT_REACH_GROUPS   ?= ingress {in*_valid in*_vector* in*_dest*} \
                       credits {in*_credit} \
                       egress  {out*_valid out*_vector* out*_source*}
PORT_REACH_LIMIT    ?= 20
PORT_REACH_THREADS   = 4

PORT_REACH_SETTINGS  = TECH_LEF CELL_LEFS MACRO_LEF PORT_REACH_GROUPS PORT_REACH_LIMIT
PORT_REACH_ENV       = env $(call settings,$(PORT_REACH_SETTINGS))

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

port-reach: PNR_THREADS = $(PORT_REACH_THREADS)
port-reach:
	@test -r '$(PORT_REACH_DEF)' || { echo "PORT REACH FAIL  no layout to read ('$(PORT_REACH_DEF)')"; exit 1; }
	@mkdir -p $(dir $(PORT_REACH_REPORT))
	@$(PORT_REACH_ENV) PORT_REACH_DEF='$(PORT_REACH_DEF)' PORT_REACH_REPORT='$(PORT_REACH_REPORT)' \
	    $(PNR_RUN) scripts/port_reach.tcl > $(basename $(PORT_REACH_REPORT)).log 2>&1; status=$$?; \
	grep -v -E '^(\[INFO|OpenROAD|Features|This program|Components)' $(basename $(PORT_REACH_REPORT)).log; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# Release 1.3's routed layout left ingress registers of pipe 0 far from
# their pins, so the check must fail on it and name one of them.
PORT_REACH_BAD_DEF    = build/hvx-metal/final/hvx_final.def
PORT_REACH_BAD_REPORT ?= $(BUILD)/check/bad/port_reach.txt

port-reach-bad: PNR_THREADS = $(PORT_REACH_THREADS)
port-reach-bad:
	@test -r '$(PORT_REACH_BAD_DEF)' || { echo "port-reach-bad: no layout to read ('$(PORT_REACH_BAD_DEF)')"; exit 1; }
	@mkdir -p $(dir $(PORT_REACH_BAD_REPORT))
	@$(PORT_REACH_ENV) PORT_REACH_DEF='$(PORT_REACH_BAD_DEF)' PORT_REACH_REPORT='$(PORT_REACH_BAD_REPORT)' \
	    scripts/expect_failure.sh port-reach-bad "worst in0_vector[" \
	    $(PNR_RUN) scripts/port_reach.tcl

.PHONY: port-reach port-reach-bad
