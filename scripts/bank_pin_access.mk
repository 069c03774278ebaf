# ============================================================================
# bank_pin_access.mk  Routed access to the bank macro pins
# ============================================================================

PIN_ACCESS_DEF      ?= $(FINAL_DEF)
PIN_ACCESS_SCRATCH  ?= $(BUILD)/pin_access
PIN_ACCESS_REPORT   ?= $(PIN_ACCESS_SCRATCH)/bank_pin_access.txt
PIN_ACCESS_THREADS   = 4

PIN_ACCESS_SETTINGS  = TECH_LEF CELL_LEFS MACRO_LEF MACRO
PIN_ACCESS_ENV       = env $(call settings,$(PIN_ACCESS_SETTINGS))

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

bank-pin-access: PNR_THREADS = $(PIN_ACCESS_THREADS)
bank-pin-access:
	@test -r '$(PIN_ACCESS_DEF)' || { echo "BANK PIN ACCESS FAIL  no layout to read ('$(PIN_ACCESS_DEF)')"; exit 1; }
	@mkdir -p $(dir $(PIN_ACCESS_REPORT))
	@$(PIN_ACCESS_ENV) PIN_ACCESS_DEF='$(PIN_ACCESS_DEF)' PIN_ACCESS_REPORT='$(PIN_ACCESS_REPORT)' \
	    $(PNR_RUN) scripts/bank_pin_access.tcl > $(basename $(PIN_ACCESS_REPORT)).log 2>&1; status=$$?; \
	grep -v -E '^(\[INFO|OpenROAD|Features|This program|Components)' $(basename $(PIN_ACCESS_REPORT)).log; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# A copy of the routed layout with the wiring of one bank pin's net taken
# out must fail, and name that pin.
PIN_ACCESS_BAD_DEF    = $(PIN_ACCESS_SCRATCH)/bad/pin_unrouted.def
PIN_ACCESS_BAD_REPORT = $(PIN_ACCESS_SCRATCH)/bad/pin_unrouted_report.txt

bank-pin-access-bad: PNR_THREADS = $(PIN_ACCESS_THREADS)
bank-pin-access-bad:
	@test -r '$(PIN_ACCESS_DEF)' || { echo "bank-pin-access-bad: no layout to read ('$(PIN_ACCESS_DEF)')"; exit 1; }
	@mkdir -p $(dir $(PIN_ACCESS_BAD_DEF))
	@python3 tests/cases/bank_pin_unrouted.py --input '$(PIN_ACCESS_DEF)' --output $(PIN_ACCESS_BAD_DEF) \
	    --macro $(MACRO) > $(basename $(PIN_ACCESS_BAD_DEF)).txt || exit 1; \
	cat $(basename $(PIN_ACCESS_BAD_DEF)).txt; \
	pin=$$(sed -n 's/^bank_pin_unrouted: wiring of net .* taken from //p' $(basename $(PIN_ACCESS_BAD_DEF)).txt); \
	test -n "$$pin" || { echo "bank-pin-access-bad: the planted layout names no pin"; exit 1; }; \
	$(PIN_ACCESS_ENV) PIN_ACCESS_DEF='$(PIN_ACCESS_BAD_DEF)' PIN_ACCESS_REPORT='$(PIN_ACCESS_BAD_REPORT)' \
	    scripts/expect_failure.sh bank-pin-access-bad "unreached bank pins 1 of" \
	    $(PNR_RUN) scripts/bank_pin_access.tcl || exit 1; \
	PIN="$$pin" awk '{ gsub(/\\/, "") } /^  unreached / && index($$0, " " ENVIRON["PIN"] " ") { found = 1 } \
	    END { exit !found }' $(PIN_ACCESS_BAD_REPORT) || \
	    { echo "bank-pin-access-bad: the report does not give $$pin as unreached"; exit 1; }

.PHONY: bank-pin-access bank-pin-access-bad
