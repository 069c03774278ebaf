# ============================================================================
# tools.mk  Tool commands for the build
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

SYNTHESIS    = gatesyn
PNR          = laypnr
SIMULATOR    = poppy
EQUIVALENCE  = eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT = tools/synth.tcl

# Cells barred beside SYNTH_DONT_USE, empty for the released builds
SYNTH_EXTRA_DONT_USE ?=

# Lines of the synthesis log worth showing: a clock relaxed by one far path
SYNTH_LOG_NOTES = grep -h -E 'FLOW-04[0-2]'

SYNTH_RUN = env SYNTH_TOP='$(DESIGN)' \
                SYNTH_DIR='$(SYNTH_DIR)' \
                SYNTH_THREADS='$(SYNTH_THREADS)' \
                SYNTH_EFFORT='$(SYNTH_EFFORT)' \
                SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' \
                SYNTH_RTL='$(RTL_FILES)' \
                SYNTH_LIBS='$(SYNTH_LIBS)' \
                SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
                SYNTH_EXTRA_DONT_USE='$(SYNTH_EXTRA_DONT_USE)' \
                SYNTH_FIGURES='$(SYNTH_FIGURES)' \
                SYNTH_SDC='$(SYNTH_SDC)' \
                SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' \
            $(SYNTHESIS) --run-record $(SYNTH_DIR)/synth.run.json $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Arguments: run folder, netlist, mode (synth or scanned), stages folder
EQUIV_SCRIPT = tools/eqcheck.sh
EQUIV_FILES  = $(EQUIV_SCRIPT) tools/eqcheck.yaml.in

EQUIV_RUN = env EQUIV_TOP='$(DESIGN)' \
                EQUIV_RTL='$(RTL_FILES)' \
                EQUIV_LIBS='$(SYNTH_LIBS)' \
                EQUIV_PARAMETERS='$(SYNTH_PARAMETERS)' \
                EQUIV_CLOCKS='$(CLOCK_PORTS)' \
                EQUIV_SCAN_ENABLE='$(SCAN_ENABLE_PORT)' \
                EQUIV_SCAN_OUTPUTS='$(SCAN_OUTPUT_PORTS)' \
                EQUIV_THREADS='$(EQUIV_THREADS)' \
                EQUIV_BUDGET_S='$(EQUIV_BUDGET_S)' \
                EQUIV_IGNORED_CELLS='$(EQUIV_IGNORED_CELLS)' \
                SYNTHESIS='$(SYNTHESIS)' \
                EQUIVALENCE='$(EQUIVALENCE)' \
            bash $(EQUIV_SCRIPT)

# Netlist against netlist. Arguments: run folder, golden netlist, candidate
# netlist, register rule (paired or free), stages folder or nothing. The
# scan outputs leave both netlists where EQUIV_SCAN_OUTPUTS names them.
EQUIV_NETLISTS_SCRIPT = tools/eqcheck_netlists.sh

EQUIV_NETLISTS_RUN = env EQUIV_TOP='$(DESIGN)' \
                         EQUIV_LIBS='$(SYNTH_LIBS)' \
                         EQUIV_CLOCKS='$(CLOCK_PORTS)' \
                         EQUIV_SCAN_ENABLE='$(SCAN_ENABLE_PORT)' \
                         EQUIV_THREADS='$(EQUIV_THREADS)' \
                         EQUIV_BUDGET_S='$(EQUIV_BUDGET_S)' \
                         EQUIVALENCE='$(EQUIVALENCE)' \
                     bash $(EQUIV_NETLISTS_SCRIPT)

# ----------------------------------------------------------------------------
# Layout and simulation
# ----------------------------------------------------------------------------

PNR_RUN       = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)
SIMULATOR_RUN = $(SIMULATOR) sim
