# ============================================================================
# port_reach.mk  Distance from port pins to their registers
# ============================================================================

PORT_REACH_DEF      ?= $(PLACED_DEF)
PORT_REACH_REPORT   ?= $(BUILD)/check/port_reach.txt
PORT_REACH_THREADS   = 4

# Input registers within 20 um of their pins. The valid input reaches its
# register through the reset gate ahead of D, which the trace does not
# pass, so it is left out; its register is held with the others.
PORT_REACH_GROUPS   ?= ingress {in*_vector* in*_dest*}
PORT_REACH_LIMIT    ?= 20

# Credit and egress registers beside their pins, within a pipe's quarter
# of the edge
PORT_BESIDE_GROUPS  ?= credits {in*_credit} \
                       egress  {out*_valid out*_vector* out*_source*}
PORT_BESIDE_LIMIT   ?= 40
PORT_BESIDE_REPORT  ?= $(BUILD)/check/port_beside.txt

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

port-beside:
	@$(MAKE) --no-print-directory port-reach PORT_REACH_GROUPS='$(PORT_BESIDE_GROUPS)' \
	    PORT_REACH_LIMIT=$(PORT_BESIDE_LIMIT) PORT_REACH_REPORT=$(PORT_BESIDE_REPORT)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# Release 1.0's global placement, which CI builds, holds its port
# registers where the placer drew them, before they are set beside their
# pins: ingress registers of pipe 0 and every credit register lie far from
# their pins, so both checks must fail on it and name one of them.
PORT_REACH_BAD_DEF    = build/hvx/gplace/hvx_gplace.def
PORT_REACH_BAD_REPORT ?= $(BUILD)/check/bad/port_reach.txt
PORT_BESIDE_BAD_REPORT ?= $(BUILD)/check/bad/port_beside.txt

port-reach-bad: PNR_THREADS = $(PORT_REACH_THREADS)
port-reach-bad:
	@test -r '$(PORT_REACH_BAD_DEF)' || { echo "port-reach-bad: no layout to read ('$(PORT_REACH_BAD_DEF)')"; exit 1; }
	@mkdir -p $(dir $(PORT_REACH_BAD_REPORT))
	@$(PORT_REACH_ENV) PORT_REACH_DEF='$(PORT_REACH_BAD_DEF)' PORT_REACH_REPORT='$(PORT_REACH_BAD_REPORT)' \
	    scripts/expect_failure.sh port-reach-bad "worst in0_vector[" \
	    $(PNR_RUN) scripts/port_reach.tcl
	@$(PORT_REACH_ENV) PORT_REACH_GROUPS='$(PORT_BESIDE_GROUPS)' PORT_REACH_LIMIT=$(PORT_BESIDE_LIMIT) \
	    PORT_REACH_DEF='$(PORT_REACH_BAD_DEF)' PORT_REACH_REPORT='$(PORT_BESIDE_BAD_REPORT)' \
	    scripts/expect_failure.sh port-beside-bad "credits 4 of 4 ports beyond" \
	    $(PNR_RUN) scripts/port_reach.tcl

.PHONY: port-reach port-beside port-reach-bad
