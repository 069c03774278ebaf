# ============================================================================
# eco.mk  Release 1.1 as an ECO on the release 1.0 layout
# ============================================================================

ECO_NAME          = $(DESIGN)_eco
ECO_BUILD         = build/$(DESIGN)-eco
ECO_SOURCE        = $(ECO_BUILD)/source
ECO_STAMPS        = $(ECO_BUILD)/eco-stamps
ECO_PATCHES       = $(sort $(wildcard eco/*.patch))
ECO_DESIGN_JSON   = $(ECO_SOURCE)/design.json
ECO_RTL_FILES     = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SYNTH_NETLIST = $(ECO_BUILD)/synth/$(DESIGN)_synth.v
ECO_DIR           = $(ECO_BUILD)/eco
ECO_EDIT          = $(ECO_DIR)/edit.tcl
ECO_PATCH_ODB     = $(ECO_DIR)/$(DESIGN)_eco_patch.odb
ECO_FINAL_DIR     = $(ECO_BUILD)/final
ECO_FINAL_ODB     = $(ECO_FINAL_DIR)/$(DESIGN)_final.odb
ECO_FINAL_DEF     = $(ECO_FINAL_DIR)/$(DESIGN)_final.def
ECO_FINAL_GDS     = $(ECO_FINAL_DIR)/$(DESIGN)_final.gds
ECO_FINAL_NETLIST = $(ECO_FINAL_DIR)/$(DESIGN)_final.v

# Files of the release that the patches may change
ECO_COPIED = design.json $(RTL_FILES) $(BENCH_FILES) $(wildcard tb/*.sv tb/*.svh)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The release's files are copied and patched; the copy's design file names
# the copies, so that sign-off reads the patched RTL and testbench.
eco-source: $(ECO_DESIGN_JSON)

$(ECO_STAMPS)/eco_source.sha: FORCE | $(ECO_STAMPS)
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design.py,)

$(ECO_DESIGN_JSON): $(ECO_STAMPS)/eco_source.sha
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE)

# ----------------------------------------------------------------------------
# Synthesis and the edit
# ----------------------------------------------------------------------------

# The patched RTL is synthesized as the release was, in a build of its own
eco-synth: $(ECO_DESIGN_JSON)
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES='$(ECO_RTL_FILES)'

ECO_CONES = python3 scripts/eco_cones.py \
    --lef $(CELL_LEFS) $(MACRO_LEF) --liberty $(SLOW_LIB_FILES) \
    --hold $(SCAN_ENABLE_PORT) test_mode --ignore '$(SCAN_OUTPUT_PORTS)*' \
    --changed $(ECO_CHANGED_MODULES) --reuse --rectify --inverter-cell INVx4_ASAP7_75t_R

# Instances of the modules that the patches change
ECO_CHANGED_MODULES = u_regs.

$(ECO_STAMPS)/eco_edit.sha: eco-synth $(FINAL_NETLIST) FORCE | $(ECO_STAMPS)
	$(call content_stamp,$(ECO_SYNTH_NETLIST) $(FINAL_NETLIST) scripts/eco_cones.py,$(ECO_CONES))

$(ECO_EDIT): $(ECO_STAMPS)/eco_edit.sha
	@mkdir -p $(ECO_DIR)
	$(ECO_CONES) --layout $(FINAL_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	    --edit $@ --report $(ECO_DIR)/cones.txt > $(ECO_DIR)/cones.log

# The layout rules belong to the release's build alone; the synthesis run
# of the patched RTL reads this file with its own build folder.
ifeq ($(BUILD),build/$(DESIGN))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The edit is placed and routed on the release's final layout, and timed
# against sign-off's extraction of that layout.
ECO_ENV = $(BACKEND_ENV) ECO_EDIT='$(ECO_EDIT)' \
          ECO_START_SPEF_SLOW='$(SIGNOFF_SPEF_slow)' ECO_START_SPEF_FAST='$(SIGNOFF_SPEF_fast)'

$(ECO_STAMPS)/eco_patch.sha: $(ECO_EDIT) $(FINAL_ODB) FORCE | $(ECO_STAMPS)
	@$(SIGNOFF_JUDGED)
	$(call backend_stamp,$(ECO_EDIT) $(FINAL_ODB) $(SIGNOFF_SPEF_slow) $(SIGNOFF_SPEF_fast),flow/eco_patch.tcl $(ROUTE_HOOK))

$(ECO_PATCH_ODB): $(ECO_STAMPS)/eco_patch.sha
	$(call layout_stage,flow/eco_patch.tcl,$(FINAL_ODB),$(ECO_DIR),$(DESIGN)_eco_patch,$(ECO_ENV))

# Fill and the final views, as for the release
$(ECO_STAMPS)/eco_final.sha: $(ECO_PATCH_ODB) FORCE | $(ECO_STAMPS)
	$(call backend_stamp,$(ECO_PATCH_ODB),flow/finish.tcl flow/gds_pins.py $(GDS_HOOK))

$(ECO_FINAL_ODB): $(ECO_STAMPS)/eco_final.sha
	$(call layout_stage,flow/finish.tcl,$(ECO_PATCH_ODB),$(ECO_FINAL_DIR),$(DESIGN)_final,$(BACKEND_ENV) \
	    FINAL_NETLIST='$(ECO_FINAL_NETLIST)' FINAL_LEF='$(ECO_FINAL_DIR)/$(DESIGN).lef' \
	    FINAL_GDS='$(ECO_FINAL_GDS)')

$(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST): $(ECO_FINAL_ODB)

eco-final: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

endif

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The patched netlist against the patched RTL, and the final netlist of the
# ECO, with its scan chains, against the same RTL
eco-equivalence: eco-synth $(ECO_FINAL_NETLIST)
	@$(MAKE) --no-print-directory equivalence BUILD=$(ECO_BUILD) RTL_FILES='$(ECO_RTL_FILES)'
	@$(MAKE) --no-print-directory eco-equivalence-final BUILD=$(ECO_BUILD) RTL_FILES='$(ECO_RTL_FILES)'

eco-equivalence-final:
	@echo "equivalence of $(ECO_FINAL_NETLIST) with the patched RTL"
	@$(EQUIV_RUN) $(ECO_BUILD)/equivalence/final $(ECO_FINAL_NETLIST) scanned $(ECO_BUILD)/synth/stages

.PHONY: eco-source eco-synth eco-final eco-equivalence eco-equivalence-final

$(ECO_STAMPS):
	@mkdir -p $@

# ----------------------------------------------------------------------------
# Project checks on the ECO layout
# ----------------------------------------------------------------------------

# The checks of the release run on the ECO's netlist, layout and sign-off
# extraction, with the patched testbench. The scan chains are the release's.
ECO_SIGNOFF_DIR   = build/signoff/$(ECO_NAME)
ECO_BENCH_FILES   = $(addprefix $(ECO_SOURCE)/,$(BENCH_FILES))
ECO_CHECK_VARS    = BUILD=$(ECO_BUILD) RTL_FILES='$(ECO_RTL_FILES)' \
                    BENCH_FILES='$(ECO_BENCH_FILES)' \
                    FINAL_NETLIST=$(ECO_FINAL_NETLIST) SCAN_NETLIST=$(ECO_FINAL_NETLIST) \
                    FINAL_DEF=$(ECO_FINAL_DEF) MEASURE_DEF=$(ECO_FINAL_DEF) \
                    SCAN_CHAINS_JSON=$(SCAN_CHAINS_JSON) \
                    MEASURE_SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics \
                    SIGNOFF_RUN_DIR=$(ECO_SIGNOFF_DIR) \
                    SIM_DIR=build/sim-eco MEASURE_SCRATCH=build/measure-eco \
                    XCHECK_BENCH=$(ECO_SOURCE)/tb/hvx_xcheck_tb.sv \
                    SHIFT_BENCH=$(ECO_SOURCE)/tb/hvx_shift_tb.sv \
                    GATE_BENCH=$(ECO_SOURCE)/tb/hvx_gate_check.sv \
                    POWER_BENCH='$(ECO_BENCH_FILES) $(ECO_SOURCE)/tb/hvx_activity_window.sv'

eco-checks: $(ECO_DESIGN_JSON)
	@$(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) $(ECO_CHECK_VARS)

# Reports of record, from the ECO database once it is signed off
eco-reports: $(ECO_DESIGN_JSON)
	@$(MAKE) --no-print-directory hold-report power-report $(ECO_CHECK_VARS)

.PHONY: eco-checks eco-reports

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------

# The release's hand-off targets run in the ECO's build folder, with its
# final layout taken as it stands (make -o), so that nothing of the release
# flow is rebuilt there. The views need the ECO's sign-off run to have
# judged that layout.
ECO_HANDOFF_VARS = BUILD=$(ECO_BUILD) SIGNOFF_RUN_DIR=$(ECO_SIGNOFF_DIR) HANDOFF_SIGNOFF=$(ECO_SIGNOFF_DIR)

eco-handoff:
	@test -r $(ECO_FINAL_ODB) || { echo "eco-handoff: no ECO layout at $(ECO_FINAL_ODB)"; exit 1; }
	@$(MAKE) --no-print-directory -o $(ECO_FINAL_ODB) handoff $(ECO_HANDOFF_VARS)
	@$(MAKE) --no-print-directory -o $(ECO_FINAL_ODB) handoff-sdc-check $(ECO_HANDOFF_VARS)

.PHONY: eco-handoff

# Picture of the ECO's routed layout, drawn as the release's is
ECO_LAYOUT_IMAGE = doc/img/$(DESIGN)_eco_layout.png

eco-image:
	@$(MAKE) --no-print-directory -o $(ECO_FINAL_ODB) layout-image BUILD=$(ECO_BUILD) \
	    LAYOUT_IMAGE=$(ECO_LAYOUT_IMAGE) LAYOUT_IMAGE_SMALL=$(ECO_LAYOUT_IMAGE:.png=_small.png)
	@$(MAKE) --no-print-directory -o $(ECO_FINAL_ODB) layout-cells-image BUILD=$(ECO_BUILD) \
	    LAYOUT_CELLS_IMAGE=doc/img/$(DESIGN)_eco_cells_small.png

.PHONY: eco-image

# ----------------------------------------------------------------------------
# Patched testbench on release 1.0
# ----------------------------------------------------------------------------

# The patched testbench and model run against the release 1.0 RTL in rtl/,
# once for each run that the design file lists. Runs whose counter reads
# follow release 1.1 must fail there. The target fails when none does, or
# when a run ends without the bench's verdict.
ECO_ON_RELEASE_DIR = build/sim-eco/bench-on-release
ECO_BENCH_TOP      = hvx_tb

ECO_BENCH_RUNS = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    [print(arguments + " +period_ns=%g" % design["clocks"][0]["period_ns"]) \
     for arguments in design["bench"]["plusargs"]]' design.json

eco-bench-on-release: $(ECO_DESIGN_JSON) $(CELL_MODEL_LIST)
	@mkdir -p $(ECO_ON_RELEASE_DIR)
	@printf '%s\n' +incdir+$(ECO_SOURCE)/tb +incdir+$(ECO_SOURCE)/model $(RTL_FILES) $(MACRO_MODEL) \
	    $(ECO_BENCH_FILES) > $(ECO_ON_RELEASE_DIR)/files.f
	@cat $(CELL_MODEL_LIST) >> $(ECO_ON_RELEASE_DIR)/files.f
	@$(ECO_BENCH_RUNS) > $(ECO_ON_RELEASE_DIR)/runs.txt
	@total=0; failed=0; unjudged=0; \
	while read -r arguments; do \
	    name=$$(echo "$$arguments" | sed -e 's/^+//' -e 's/ +period_ns=.*//' -e 's/ +/,/g'); \
	    log=$(ECO_ON_RELEASE_DIR)/$$name.log; \
	    $(call bench_command,$(ECO_BENCH_TOP),$(ECO_ON_RELEASE_DIR)/files.f,$$arguments) > $$log 2>&1 < /dev/null; \
	    status=$$?; \
	    total=$$((total + 1)); \
	    if grep -q '^BENCH FAIL' $$log; then \
	        failed=$$((failed + 1)); \
	        echo "FAIL $$name"; \
	        grep -m 3 '^ERROR' $$log | sed 's/^/    /'; \
	    elif [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "pass $$name"; \
	    else \
	        unjudged=$$((unjudged + 1)); \
	        echo "NO VERDICT $$name (exit status $$status), see $$log"; \
	    fi; \
	done < $(ECO_ON_RELEASE_DIR)/runs.txt; \
	echo "$$failed of $$total runs fail on the release 1.0 RTL"; \
	test $$unjudged -eq 0 && test $$failed -gt 0

.PHONY: eco-bench-on-release
