# ============================================================================
# sim.mk  Simulator settings of the bench and gate-level checks
# ============================================================================

SIM_THREADS        = 1

# Cell models run without their timing blocks. Every register and memory
# starts unknown, which is the simulator's own four-state default.
GATESIM_RUN        = $(SIMULATOR_RUN) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
GATESIM_TOP_FLAG   = --top
GATESIM_FILES_FLAG = -f

# Settings passed to the check scripts
GATESIM_ENV        = env GATESIM_RUN='$(GATESIM_RUN)' \
                         GATESIM_TOP_FLAG='$(GATESIM_TOP_FLAG)' \
                         GATESIM_FILES_FLAG='$(GATESIM_FILES_FLAG)'

# One bench run: top and file list
gatesim_command = $(GATESIM_RUN) $(GATESIM_TOP_FLAG) $(1) $(GATESIM_FILES_FLAG) $(2)

# One run of the RTL testbench: top, file list, plusargs
bench_command = $(call gatesim_command,$(1),$(2)) --timescale 1ns/1ps $(3)
