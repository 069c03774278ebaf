# ============================================================================
# checks.mk  Gate-level checks of reset states, scan and power
# ============================================================================

include tools/sim.mk

# The checks read the netlists and layouts as they stand and never rebuild
# them, so a missing input fails the check.

SIM_DIR           = build/sim
CELL_MODEL_DIR    = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_LIST   = $(SIM_DIR)/cells/models.f
MACRO_MODEL       = macros/$(MACRO).v

FINAL_NETLIST    ?= $(BUILD)/final/$(DESIGN)_final.v
SCAN_NETLIST     ?= $(FINAL_NETLIST)
SCAN_CHAINS_JSON ?= $(BUILD)/scan/chains.json

BENCH_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# ----------------------------------------------------------------------------
# Cell models and file lists
# ----------------------------------------------------------------------------

$(CELL_MODEL_LIST): scripts/cell_models.sh
	@scripts/cell_models.sh $(CELL_MODEL_DIR) $(dir $@)

# Arguments: folder, bench files, netlist
define file_list
	@test -f $(3) || { echo "CHECK FAIL: missing netlist $(3)"; exit 1; }
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(3) $(MACRO_MODEL) > $(1)/files.f
	@cat $(CELL_MODEL_LIST) >> $(1)/files.f
endef

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

XCHECK_BENCH = tb/hvx_xcheck_tb.sv
XCHECK_CASE  = tests/cases/xcheck_credit_unknown.json

# Arguments: folder, netlist
define xcheck
	$(call file_list,$(1),$(XCHECK_BENCH),$(2))
	@scripts/sim_check.sh XCHECK $(1)/xcheck.log $(call gatesim_command,hvx_xcheck_tb,$(1)/files.f)
endef

xcheck-synth: $(CELL_MODEL_LIST)
	$(call xcheck,$(SIM_DIR)/xcheck_synth,$(SYNTH_NETLIST))

xcheck-final: $(CELL_MODEL_LIST)
	$(call xcheck,$(SIM_DIR)/xcheck_final,$(FINAL_NETLIST))

# A credit output given an unknown second driver must be reported by name
xcheck-bad: $(CELL_MODEL_LIST)
	@mkdir -p $(SIM_DIR)/xcheck_bad
	@scripts/netlist_fault.py --case $(XCHECK_CASE) --netlist $(SYNTH_NETLIST) \
	    --output $(SIM_DIR)/xcheck_bad/$(DESIGN)_fault.v
	$(call file_list,$(SIM_DIR)/xcheck_bad,$(XCHECK_BENCH),$(SIM_DIR)/xcheck_bad/$(DESIGN)_fault.v)
	@scripts/expect_failure.sh xcheck-bad "unknown in2_credit" \
	    scripts/sim_check.sh XCHECK $(SIM_DIR)/xcheck_bad/xcheck.log \
	    $(call gatesim_command,hvx_xcheck_tb,$(SIM_DIR)/xcheck_bad/files.f)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SHIFT_BENCH  = tb/hvx_shift_tb.sv
SHIFT_MARGIN = 64

# Bad chains, each with the failing chains it must name, put into the
# placed netlist, the first that carries the chains
SHIFT_CASES       = scan_hop_open:5 scan_hop_skipped:9 scan_chains_swapped:2,7 scan_hop_inverted:12
SHIFT_BAD_NETLIST = $(PLACED_NETLIST)

# Arguments: folder, netlist
define scan_shift
	$(call file_list,$(1),$(SHIFT_BENCH),$(2))
	@$(GATESIM_ENV) scripts/scan_shift.py --chains $(SCAN_CHAINS_JSON) --netlist $(2) \
	    --files $(1)/files.f --work $(1) --top $(DESIGN) \
	    --chain-count $(SCAN_CHAINS) --margin $(SHIFT_MARGIN)
endef

scan-shift: $(CELL_MODEL_LIST)
	$(call scan_shift,$(SIM_DIR)/scan_shift,$(SCAN_NETLIST))

scan-shift-placed: $(CELL_MODEL_LIST)
	$(call scan_shift,$(SIM_DIR)/scan_shift_placed,$(PLACED_NETLIST))

scan-shift-bad: $(CELL_MODEL_LIST)
	@test -f $(SHIFT_BAD_NETLIST) || { echo "CHECK FAIL: missing netlist $(SHIFT_BAD_NETLIST)"; exit 1; }
	@for entry in $(SHIFT_CASES); do \
	    case=$${entry%%:*}; \
	    chains=$${entry#*:}; \
	    folder=$(SIM_DIR)/scan_bad/$$case; \
	    mkdir -p $$folder || exit 1; \
	    scripts/netlist_fault.py --case tests/cases/$$case.json --netlist $(SHIFT_BAD_NETLIST) \
	        --chains $(SCAN_CHAINS_JSON) --output $$folder/$(DESIGN)_fault.v || exit 1; \
	    printf '%s\n' $(SHIFT_BENCH) $$folder/$(DESIGN)_fault.v $(MACRO_MODEL) > $$folder/files.f; \
	    cat $(CELL_MODEL_LIST) >> $$folder/files.f; \
	    scripts/expect_failure.sh scan-shift-bad:$$case "chains $$chains of" \
	        $(GATESIM_ENV) scripts/scan_shift.py --chains $(SCAN_CHAINS_JSON) \
	        --netlist $$folder/$(DESIGN)_fault.v --files $$folder/files.f --work $$folder \
	        --top $(DESIGN) --chain-count $(SCAN_CHAINS) --margin $(SHIFT_MARGIN) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Idle over full-load power
# ----------------------------------------------------------------------------

POWER_LIMIT       = 14
POWER_FULL_LIMIT  =
POWER_CORNER      = TT
POWER_THREADS     = 1
POWER_RUN         = openroad -no_init -no_splash -exit -threads $(POWER_THREADS)
POWER_BENCH       = $(BENCH_FILES) tb/hvx_activity_window.sv
POWER_CLOCKS      = iclk eclk rclk tclk
POWER_SPEF       ?= $(MEASURE_SPEF_DIR)/$(POWER_CORNER).spef
POWER_REPORT      = runs/power_report.txt
POWER_DESIGN      = design.json
RUN_NAME         ?= $(shell git describe --always --dirty 2>/dev/null)

# Typical corner, with the activity taken inside the bench's instance
# Arguments: netlist
power_env = env POWER_RUN='$(POWER_RUN)' \
                POWER_LEFS='$(TECH_LEF) $(strip $(CELL_LEFS)) $(MACRO_LEF)' \
                POWER_LIBS='$(TYPICAL_LIB_FILES)' \
                POWER_SDC='$(FUNC_SDC)' \
                POWER_SCOPE='hvx_tb/dut' \
                POWER_TOP='$(DESIGN)' \
                POWER_NETLIST='$(1)'

# The workload and idle runs are the bench's own, as design.json lists them.
# Arguments: folder, netlist, layout, parasitics, further arguments
define power_ratio
	$(call file_list,$(1),$(POWER_BENCH),$(2))
	@$(GATESIM_ENV) $(call power_env,$(2)) scripts/power_ratio.py --files $(1)/files.f \
	    --work $(1) --design $(POWER_DESIGN) --tcl scripts/power.tcl --layout '$(3)' --spef '$(4)' --limit $(POWER_LIMIT) \
	    $(if $(POWER_FULL_LIMIT),--full-limit $(POWER_FULL_LIMIT)) \
	    --corner $(POWER_CORNER) --clock-ports '$(POWER_CLOCKS)' $(5)
endef

power-ratio: $(CELL_MODEL_LIST)
	$(call power_ratio,$(SIM_DIR)/power_final,$(FINAL_NETLIST),$(FINAL_DEF),$(POWER_SPEF))

# The report is committed, so it names the run of the layout that it read
power-report: $(CELL_MODEL_LIST)
	$(call power_ratio,$(SIM_DIR)/power_report,$(FINAL_NETLIST),$(FINAL_DEF),$(POWER_SPEF), \
	    --report $(POWER_REPORT) --run-name '$(RUN_NAME)' --generator 'make power-report')

.PHONY: power-report

# Power by unit and clock branch, on the dumps of power-report where they exist
POWER_UNITS_VCDS   ?= $(SIM_DIR)/power_report
POWER_UNITS_DIR    ?= $(SIM_DIR)/power_units
POWER_UNITS_REPORT ?= runs/power_units.txt

# The dump runs of power-ratio, made only where no dump is found
$(POWER_UNITS_VCDS)/full.vcd:
	@$(MAKE) --no-print-directory $(CELL_MODEL_LIST)
	$(call power_ratio,$(POWER_UNITS_VCDS),$(FINAL_NETLIST),$(FINAL_DEF),$(POWER_SPEF))

power-units: $(POWER_UNITS_VCDS)/full.vcd
	@$(call power_env,$(FINAL_NETLIST)) scripts/power_units.py --tcl scripts/power_units.tcl \
	    --work $(POWER_UNITS_DIR) --vcds $(POWER_UNITS_VCDS) --layout '$(FINAL_DEF)' --spef '$(POWER_SPEF)' \
	    --corner $(POWER_CORNER) --report $(POWER_UNITS_REPORT) --run-name '$(RUN_NAME)' --generator 'make power-units'

.PHONY: power-units

# Without a layout the figure has no parasitics and is only an estimate
power-ratio-synth: $(CELL_MODEL_LIST)
	$(call power_ratio,$(SIM_DIR)/power_synth,$(SYNTH_NETLIST),,)

# Bad runs, each with the failure it must show: the idle and full runs
# exchanged, an idle run whose pipe clocks are slower than constrained, and
# a full run with the tester clock left running
POWER_CASES = power_runs_swapped power_idle_clock_slow power_tester_clock_running
POWER_SYMPTOM_power_runs_swapped          = POWER RATIO FAIL: idle
POWER_SYMPTOM_power_idle_clock_slow       = idle run toggles eclk at 1000.0 MHz
POWER_SYMPTOM_power_tester_clock_running  = full run toggles tclk at

power-ratio-bad: $(CELL_MODEL_LIST)
	$(call file_list,$(SIM_DIR)/power_bad,$(POWER_BENCH),$(SYNTH_NETLIST))
	@$(foreach case,$(POWER_CASES),scripts/expect_failure.sh power-ratio-bad:$(case) \
	    "$(POWER_SYMPTOM_$(case))" $(GATESIM_ENV) $(call power_env,$(SYNTH_NETLIST)) \
	    scripts/power_ratio.py --files $(SIM_DIR)/power_bad/files.f --work $(SIM_DIR)/power_bad/$(case) \
	    --tcl scripts/power.tcl --limit $(POWER_LIMIT) --corner $(POWER_CORNER) \
	    --clock-ports '$(POWER_CLOCKS)' --runs tests/cases/$(case).json && ) true

# A full-load bound below any real design's power must fail the ratio check,
# with the ratio limit opened so that only the bound can fail it
power-bound-bad: $(CELL_MODEL_LIST)
	$(call file_list,$(SIM_DIR)/power_bound_bad,$(POWER_BENCH),$(SYNTH_NETLIST))
	@scripts/expect_failure.sh power-bound-bad "limit 1.000 mW" $(GATESIM_ENV) $(call power_env,$(SYNTH_NETLIST)) \
	    scripts/power_ratio.py --files $(SIM_DIR)/power_bound_bad/files.f --work $(SIM_DIR)/power_bound_bad \
	    --design $(POWER_DESIGN) --tcl scripts/power.tcl --limit 100 --full-limit 1 --corner $(POWER_CORNER) \
	    --clock-ports '$(POWER_CLOCKS)'

.PHONY: power-bound-bad

# ----------------------------------------------------------------------------
# Clock gate check
# ----------------------------------------------------------------------------

# The testbench's idle run with a probe at every gate cell. The testbench
# sees only the ports, so a gate held open in an idle unit or a test clock
# cut at a root shows here alone.
GATE_BENCH = tb/hvx_gate_check.sv
GATE_RUN   = +test=idle +seed=12 +eclk_offset_ps=-20 +gate_check_idle +gate_check_test_mode +gate_check_heads

# Bad RTL, each case with the failure it must show: every root gate held
# open by its test input, and every stager head loaded whenever it is empty
# or granted, even with nothing to take
GATE_CASES = gate_root_open:u_root_gate.u_cell.u_gate_probe%passes%1%with%its%enable%at%0 \
             stager_head_load_open:vectors%entering%stager%head%2

# Arguments: folder, RTL files
define gate_check
	@mkdir -p $(1)
	@printf '%s\n' +incdir+tb +incdir+model $(2) $(MACRO_MODEL) $(BENCH_FILES) $(GATE_BENCH) > $(1)/files.f
	@cat $(CELL_MODEL_LIST) >> $(1)/files.f
	@scripts/sim_check.sh GATE $(1)/gate.log $(call gatesim_command,hvx_tb,$(1)/files.f) \
	    --timescale 1ns/1ps $(GATE_RUN)
endef

gate-check: $(CELL_MODEL_LIST)
	$(call gate_check,$(SIM_DIR)/gate_check,$(RTL_FILES))

gate-check-bad: $(CELL_MODEL_LIST)
	@for entry in $(GATE_CASES); do \
	    case=$${entry%%:*}; \
	    symptom=$$(echo "$${entry#*:}" | tr '%' ' '); \
	    folder=$(SIM_DIR)/gate_bad/$$case; \
	    mkdir -p $$folder/rtl || exit 1; \
	    for file in $(RTL_FILES); do sed -f tests/cases/$$case.sed $$file > $$folder/rtl/$$(basename $$file) || exit 1; done; \
	    changed=0; \
	    for file in $(RTL_FILES); do cmp -s $$file $$folder/rtl/$$(basename $$file) || changed=1; done; \
	    test $$changed = 1 || { echo "gate-check-bad:$$case: the case changed nothing"; exit 1; }; \
	    scripts/expect_failure.sh gate-check-bad:$$case "$$symptom" \
	        $(MAKE) --no-print-directory SIM_DIR=$$folder gate-check \
	        RTL_FILES="$(addprefix $$folder/rtl/,$(notdir $(RTL_FILES)))" || exit 1; \
	done

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

checks-bad: xcheck-bad scan-shift-bad power-ratio-bad gate-check-bad

.PHONY: xcheck-synth xcheck-final xcheck-bad scan-shift scan-shift-placed scan-shift-bad \
        power-ratio power-ratio-synth power-ratio-bad gate-check gate-check-bad checks-bad
