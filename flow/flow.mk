# ============================================================================
# flow.mk  Floorplan, power grid, scan and placement stages
# ============================================================================

FLOORPLAN_DIR  = $(BUILD)/floorplan
SCAN_SWAP_DIR  = $(BUILD)/scan_swap
PDN_DIR        = $(BUILD)/pdn
GPLACE_DIR     = $(BUILD)/gplace
SCAN_DIR       = $(BUILD)/scan
PLACE_DIR      = $(BUILD)/place

FLOORPLAN_ODB    = $(FLOORPLAN_DIR)/$(DESIGN)_floorplan.odb
SCAN_SWAP_ODB    = $(SCAN_SWAP_DIR)/$(DESIGN)_scan_swap.odb
PDN_ODB          = $(PDN_DIR)/$(DESIGN)_pdn.odb
GPLACE_ODB       = $(GPLACE_DIR)/$(DESIGN)_gplace.odb
SCAN_ODB         = $(SCAN_DIR)/$(DESIGN)_scan.odb
PLACE_ODB        = $(PLACE_DIR)/$(DESIGN)_place.odb
SCAN_CHAINS_JSON = $(SCAN_DIR)/chains.json
PLACED_IMAGE     = doc/img/$(DESIGN)_placed.png

# Placement times the functional mode; the file sources its neighbours.
PLACE_SDC       ?= $(FUNC_SDC)
PLACE_SDC_FILES  = $(PLACE_SDC) $(wildcard $(dir $(PLACE_SDC))*.sdc)

# ----------------------------------------------------------------------------
# Settings passed to the stage scripts
# ----------------------------------------------------------------------------

# Each stage is stamped with the settings that its script reads, so that a
# placement setting does not redo the floorplan.
COMMON_SETTINGS    = DESIGN PLATFORM_DIR TECH_LEF CELL_LEFS MACRO MACRO_LEF \
                     SLOW_LIB_FILES PLACE_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS
FLOORPLAN_SETTINGS = PLACE_SITE DIE_AREA CORE_AREA \
                     MACRO_SLOT_REGEXP MACRO_COUNT MACROS_PER_BANK MACRO_STACK_GAP \
                     MACRO_HALO_X MACRO_HALO_Y MACRO_BACK_GAP \
                     MACRO_ACCESS_LAYER ROW_MIN_WIDTH \
                     CHANNEL_DENSITY CHANNEL_CELLS EAST_CELLS HOLD_CELL \
                     CHANNEL_CROSSBAR_DEPTH SOUTH_STRIP \
                     MACRO_HOLD_CELLS_PER_PIN TAP_CELL TAP_DISTANCE \
                     PIN_LAYER_SIDE PIN_LAYER_SOUTH PDN_M5 SCAN_CHAINS \
                     INGRESS_CELLS INGRESS_WIDTH
SCAN_SWAP_SETTINGS = SCAN_ENABLE_PORT SYNC_INSTANCE_PATTERN
PDN_SETTINGS       = PDN_M5 PDN_M6 PDN_M7 PDN_M8 PDN_M9 PDN_MACRO_M5
GPLACE_SETTINGS    = PLACE_SDC PLACE_DENSITY PLACE_SEED
SCAN_SETTINGS      = SCAN_CHAINS SCAN_LOCKUP_CELL SCAN_PORT_BUFFER \
                     SCAN_DOMAIN_CLOCKS SCAN_ENABLE_PORT PORT_REGISTERS_AT_PINS
PLACE_SETTINGS     = PLACE_SDC PLACE_BUFFER_PORTS PLACE_REPORT_PATHS HOLD_TEST_NETS PORT_REGISTERS_AT_PINS

settings   = $(foreach name,$(1),$(name)='$(strip $($(name)))')
LAYOUT_ENV = env $(call settings,$(sort $(COMMON_SETTINGS) $(FLOORPLAN_SETTINGS) \
                 $(SCAN_SWAP_SETTINGS) $(PDN_SETTINGS) $(GPLACE_SETTINGS) \
                 $(SCAN_SETTINGS) $(PLACE_SETTINGS)))

LAYOUT_SCRIPTS = flow/setup.tcl

# Run one stage: script, input checkpoint, output folder, name and further
# settings
define layout_stage
	@mkdir -p $(3)
	@echo "$(4): $(1)"
	@$(LAYOUT_ENV) $(5) IN_ODB='$(2)' REPORT_DIR='$(3)' \
	    OUT_ODB='$(3)/$(4).odb' OUT_DEF='$(3)/$(4).def' \
	    $(PNR_RUN) $(1) > $(3)/$(4).log 2>&1 || { tail -40 $(3)/$(4).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

floorplan: $(FLOORPLAN_ODB)
scan-swap: $(SCAN_SWAP_ODB)
pdn:       $(PDN_ODB)
gplace:    $(GPLACE_ODB)
scan:      $(SCAN_ODB)
place:     $(PLACE_ODB)

# The netlist is a prerequisite, so that a change of the RTL synthesizes
# again before the floorplan takes the netlist.
$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(LAYOUT_SCRIPTS) flow/floorplan.tcl,$(call settings,$(COMMON_SETTINGS) $(FLOORPLAN_SETTINGS)))

$(FLOORPLAN_ODB): $(STAMPS)/floorplan.sha
	$(call layout_stage,flow/floorplan.tcl,,$(FLOORPLAN_DIR),$(DESIGN)_floorplan,NETLIST='$(SYNTH_NETLIST)')

$(STAMPS)/scan_swap.sha: $(FLOORPLAN_ODB) FORCE
	$(call content_stamp,$(FLOORPLAN_ODB) $(LAYOUT_SCRIPTS) flow/scan_swap.tcl,$(call settings,$(COMMON_SETTINGS) $(SCAN_SWAP_SETTINGS)))

$(SCAN_SWAP_ODB): $(STAMPS)/scan_swap.sha
	$(call layout_stage,flow/scan_swap.tcl,$(FLOORPLAN_ODB),$(SCAN_SWAP_DIR),$(DESIGN)_scan_swap)

$(STAMPS)/pdn.sha: $(SCAN_SWAP_ODB) FORCE
	$(call content_stamp,$(SCAN_SWAP_ODB) $(LAYOUT_SCRIPTS) flow/pdn.tcl,$(call settings,$(COMMON_SETTINGS) $(PDN_SETTINGS)))

$(PDN_ODB): $(STAMPS)/pdn.sha
	$(call layout_stage,flow/pdn.tcl,$(SCAN_SWAP_ODB),$(PDN_DIR),$(DESIGN)_pdn)

$(STAMPS)/gplace.sha: $(PDN_ODB) FORCE
	$(call content_stamp,$(PDN_ODB) $(PLACE_SDC_FILES) $(LAYOUT_SCRIPTS) flow/global_place.tcl,$(call settings,$(COMMON_SETTINGS) $(GPLACE_SETTINGS)))

$(GPLACE_ODB): $(STAMPS)/gplace.sha
	$(call layout_stage,flow/global_place.tcl,$(PDN_ODB),$(GPLACE_DIR),$(DESIGN)_gplace)

$(STAMPS)/scan.sha: $(GPLACE_ODB) FORCE
	$(call content_stamp,$(GPLACE_ODB) $(LAYOUT_SCRIPTS) flow/scan_stitch.tcl flow/port_registers.tcl,$(call settings,$(COMMON_SETTINGS) $(SCAN_SETTINGS)))

$(SCAN_ODB): $(STAMPS)/scan.sha
	$(call layout_stage,flow/scan_stitch.tcl,$(GPLACE_ODB),$(SCAN_DIR),$(DESIGN)_scan)

$(STAMPS)/place.sha: $(SCAN_ODB) FORCE
	$(call content_stamp,$(SCAN_ODB) $(PLACE_SDC_FILES) $(LAYOUT_SCRIPTS) flow/place.tcl flow/port_registers.tcl,$(call settings,$(COMMON_SETTINGS) $(PLACE_SETTINGS)))

$(PLACE_ODB): $(STAMPS)/place.sha
	$(call layout_stage,flow/place.tcl,$(SCAN_ODB),$(PLACE_DIR),$(DESIGN)_place)

$(PLACED_DEF) $(PLACED_NETLIST): $(PLACE_ODB)

.PHONY: floorplan scan-swap pdn gplace scan place

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

CHECK_SETTINGS = TECH_LEF CELL_LEFS MACRO MACRO_LEF MACRO_SLOT_REGEXP \
                 MACRO_COUNT MACROS_PER_BANK MACRO_STACK_GAP \
                 MACRO_HALO_X MACRO_HALO_Y SOUTH_STRIP CORE_UTILIZATION CORE_ASPECT \
                 DIE_AREA CORE_AREA \
                 CHECK_UTILIZATION_TOLERANCE CHECK_TOP_SIGNAL_LAYER \
                 SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS SCAN_ENABLE_PORT
CHECK_ENV      = env $(call settings,$(CHECK_SETTINGS))
CHECK_RUN      = $(PNR_RUN) scripts/check_floorplan.tcl

floorplan-check: $(PLACE_ODB)
	@mkdir -p $(BUILD)/check
	@env CHECK_FLOORPLAN_DEF='$(PDN_DIR)/$(DESIGN)_pdn.def' CHECK_PLACED_DEF='$(PLACED_DEF)' \
	    CHECK_CHAINS='$(SCAN_CHAINS_JSON)' $(CHECK_ENV) $(CHECK_RUN) > $(BUILD)/check/floorplan.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|INFO|check_floorplan)' $(BUILD)/check/floorplan.log; \
	if [ $$status -ne 0 ]; then tail -5 $(BUILD)/check/floorplan.log; fi; \
	exit $$status

# The bad case must fail, and on each fault that it was built with. Its
# layout is written afresh by the case's own script.
BAD_FLOORPLAN     = tests/cases/floorplan_bad
BAD_FLOORPLAN_DEF = $(BUILD)/check/floorplan_bad.def

floorplan-check-bad:
	@mkdir -p $(BUILD)/check
	@python3 tests/cases/floorplan_bad_layout.py $(BAD_FLOORPLAN_DEF)
	@env CHECK_FLOORPLAN_DEF='$(BAD_FLOORPLAN_DEF)' CHECK_PLACED_DEF='$(BAD_FLOORPLAN_DEF)' \
	    CHECK_CHAINS='$(BAD_FLOORPLAN)/chains.json' $(CHECK_ENV) $(shell cat $(BAD_FLOORPLAN)/settings) $(CHECK_RUN) \
	    > $(BUILD)/check/floorplan_bad.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(BUILD)/check/floorplan_bad.log; \
	if [ $$status -eq 0 ]; then echo "floorplan-check-bad: the check passed a bad layout"; exit 1; fi; \
	for fault in $$(cat $(BAD_FLOORPLAN)/expected_failures); do \
	    grep -q "^FAIL  $$fault " $(BUILD)/check/floorplan_bad.log || \
	        { echo "floorplan-check-bad: $$fault was not caught"; exit 1; }; \
	done; \
	echo "floorplan-check-bad: every planted fault failed the check"

# A netlist grown past the fixed outline must fail on its utilization. The
# synthesized netlist gets unconnected cells and a floorplan of its own,
# which is judged against the placed layout of the design.
OVERFULL_DIR  = $(BUILD)/overfull
OVERFULL_CASE = tests/cases/floorplan_overfull.json

floorplan-check-overfull: $(PLACE_ODB)
	@mkdir -p $(OVERFULL_DIR) $(BUILD)/check
	@scripts/netlist_fault.py --case $(OVERFULL_CASE) --netlist $(SYNTH_NETLIST) \
	    --output $(OVERFULL_DIR)/$(DESIGN)_grown.v
	$(call layout_stage,flow/floorplan.tcl,,$(OVERFULL_DIR),$(DESIGN)_floorplan,NETLIST='$(OVERFULL_DIR)/$(DESIGN)_grown.v')
	$(call layout_stage,flow/scan_swap.tcl,$(OVERFULL_DIR)/$(DESIGN)_floorplan.odb,$(OVERFULL_DIR),$(DESIGN)_scan_swap)
	$(call layout_stage,flow/pdn.tcl,$(OVERFULL_DIR)/$(DESIGN)_scan_swap.odb,$(OVERFULL_DIR),$(DESIGN)_pdn)
	@grep utilization $(OVERFULL_DIR)/floorplan.txt
	@env CHECK_FLOORPLAN_DEF='$(OVERFULL_DIR)/$(DESIGN)_pdn.def' CHECK_PLACED_DEF='$(PLACED_DEF)' \
	    CHECK_CHAINS='$(SCAN_CHAINS_JSON)' $(CHECK_ENV) $(CHECK_RUN) > $(BUILD)/check/overfull.log 2>&1; \
	status=$$?; grep -E '^(FAIL|check_floorplan)' $(BUILD)/check/overfull.log; \
	if [ $$status -eq 0 ]; then echo "floorplan-check-overfull: the check passed a netlist that does not fit"; exit 1; fi; \
	grep -q "^FAIL  utilization " $(BUILD)/check/overfull.log || \
	    { echo "floorplan-check-overfull: the check failed without judging the utilization"; exit 1; }; \
	echo "floorplan-check-overfull: the grown netlist failed on its utilization"

.PHONY: floorplan-check floorplan-check-bad floorplan-check-overfull

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The router cannot draw, so the picture comes from OpenROAD on the DEF.
OPENROAD         ?= openroad
IMAGE_RESOLUTION  = 0.12

image: $(PLACED_IMAGE)

$(PLACED_IMAGE): $(PLACE_ODB) flow/image.tcl
	@mkdir -p $(@D)
	env $(call settings,TECH_LEF CELL_LEFS MACRO_LEF) IMAGE_DEF='$(PLACED_DEF)' IMAGE_PNG='$@' \
	    IMAGE_RESOLUTION='$(IMAGE_RESOLUTION)' QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -no_init -no_splash -exit flow/image.tcl > $(BUILD)/place/image.log 2>&1 \
	    || { tail -20 $(BUILD)/place/image.log; exit 1; }

.PHONY: image
