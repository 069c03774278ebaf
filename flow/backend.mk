# ============================================================================
# backend.mk  Clock tree, repair, routing, ECO and finishing stages
# ============================================================================

CTS_DIR         = $(BUILD)/cts
ROUTE_DIR       = $(BUILD)/route
FINAL_DIR       = $(BUILD)/final

CTS_ODB         = $(CTS_DIR)/$(DESIGN)_cts.odb
REPAIR_FUNC_ODB = $(CTS_DIR)/$(DESIGN)_repair_func.odb
REPAIR_ODB      = $(CTS_DIR)/$(DESIGN)_repair_shift.odb
ROUTE_ODB       = $(ROUTE_DIR)/$(DESIGN)_route.odb
INSERTION_ODB   = $(ROUTE_DIR)/$(DESIGN)_insertion.odb
FLAVOR_ODB      = $(ROUTE_DIR)/$(DESIGN)_flavor.odb
ECO_SHIFT_ODB   = $(ROUTE_DIR)/$(DESIGN)_eco_shift.odb
ECO_ODB         = $(ROUTE_DIR)/$(DESIGN)_eco_func.odb
FINAL_ODB       = $(FINAL_DIR)/$(DESIGN)_final.odb
FINAL_NETLIST  ?= $(FINAL_DIR)/$(DESIGN)_final.v
FINAL_LEF       = $(FINAL_DIR)/$(DESIGN).lef
FINAL_VIEWS     = $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(DESIGN)_$(corner).lib)

SIGNOFF_SLACK_DIR = build/signoff-slack

LAYOUT_IMAGE        = doc/img/$(DESIGN)_layout.png
LAYOUT_IMAGE_SMALL  = doc/img/$(DESIGN)_layout_small.png
LAYOUT_IMAGE_LAYERS = M2 M3 M4 M5 M6 M7
LAYOUT_SMALL_WIDTH  = 560
LAYOUT_CELLS_IMAGE  = doc/img/$(DESIGN)_cells_small.png

# Hooks that hold the router's own commands
CTS_HOOK        = tools/hooks/cts.tcl
ROUTE_HOOK      = tools/hooks/route.tcl
REPAIR_HOOK     = tools/hooks/repair.tcl
GDS_HOOK        = tools/hooks/gds.tcl

# ----------------------------------------------------------------------------
# Settings passed to the stage scripts
# ----------------------------------------------------------------------------

BACKEND_ENV = TYPICAL_LIB_FILES='$(TYPICAL_LIB_FILES)' \
              FAST_LIB_FILES='$(FAST_LIB_FILES)' \
              FUNC_SDC='$(FUNC_SDC)' \
              SHIFT_SDC='$(SHIFT_SDC)' \
              TCLK_PERIOD='$(TCLK_PERIOD)' \
              CTS_WIRE_LAYER='$(CTS_WIRE_LAYER)' \
              SIGNAL_WIRE_LAYER='$(SIGNAL_WIRE_LAYER)' \
              CTS_BUFFERS='$(strip $(CTS_BUFFERS))' \
              CTS_ROOT_BUFFER='$(CTS_ROOT_BUFFER)' \
              CTS_GATE_CELLS='$(CTS_GATE_CELLS)' \
              CTS_NDR='$(CTS_NDR)' \
              CTS_MAX_SKEW='$(CTS_MAX_SKEW)' \
              CTS_MAX_SLEW='$(CTS_MAX_SLEW)' \
              CTS_HOOK='$(CTS_HOOK)' \
              CLOCK_INSERTION='$(CLOCK_INSERTION)' \
              CLOCK_INSERTION_CLOCKS='$(CLOCK_INSERTION_CLOCKS)' \
              CLOCK_INSERTION_TOLERANCE='$(CLOCK_INSERTION_TOLERANCE)' \
              CLOCK_PAD_AIM='$(CLOCK_PAD_AIM)' \
              CLOCK_PAD_BUFFER='$(CLOCK_PAD_BUFFER)' \
              CLOCK_PAD_TRIM_BUFFERS='$(strip $(CLOCK_PAD_TRIM_BUFFERS))' \
              CLOCK_MAX_PADS='$(CLOCK_MAX_PADS)' \
              CLOCK_INSERTION_LEAST='$(CLOCK_INSERTION_LEAST)' \
              CLOCK_TRIM_UPPER='$(CLOCK_TRIM_UPPER)' \
              CLOCK_TRIM_MAX_SWAPS='$(CLOCK_TRIM_MAX_SWAPS)' \
              CLOCK_TRIM_ROUNDS='$(CLOCK_TRIM_ROUNDS)' \
              PORT_GROUPS='$(strip $(PORT_GROUPS))' \
              PORT_REGISTER_AIM='$(PORT_REGISTER_AIM)' \
              PORT_REGISTER_GROUPS='$(strip $(PORT_REGISTER_GROUPS))' \
              GATED_FLOP_AIM='$(GATED_FLOP_AIM)' \
              MACRO_CLOCK_PINS='$(MACRO_CLOCK_PINS)' \
              MACRO_CLOCK_GATE='$(MACRO_CLOCK_GATE)' \
              TCLK_PORT='$(TCLK_PORT)' \
              TCLK_ROOT_BUFFER='$(TCLK_ROOT_BUFFER)' \
              TCLK_BRANCH_BUFFER='$(TCLK_BRANCH_BUFFER)' \
              TCLK_PAD_BUFFER='$(TCLK_PAD_BUFFER)' \
              TCLK_MATCH='$(TCLK_MATCH)' \
              TCLK_MAX_PADS='$(TCLK_MAX_PADS)' \
              REPAIR_CORNERS='$(REPAIR_CORNERS)' \
              SETUP_MARGIN='$(SETUP_MARGIN)' \
              HOLD_MARGIN='$(HOLD_MARGIN)' \
              ROUTE_CORNERS='$(ROUTE_CORNERS)' \
              ROUTE_LAYER_ADJUSTMENT='$(ROUTE_LAYER_ADJUSTMENT)' \
              ROUTE_SETUP_LIMIT='$(ROUTE_SETUP_LIMIT)' \
              ROUTE_HOLD_LIMIT='$(ROUTE_HOLD_LIMIT)' \
              ROUTE_HOOK='$(ROUTE_HOOK)' \
              REPAIR_HOOK='$(REPAIR_HOOK)' \
              RCX_RULES='$(RCX_RULES)' \
              ECO_CORNERS='$(ECO_CORNERS)' \
              ECO_SETUP_MARGIN='$(ECO_SETUP_MARGIN)' \
              ECO_HOLD_MARGIN='$(ECO_HOLD_MARGIN)' \
              ECO_SHIFT_HOLD_MARGIN='$(ECO_SHIFT_HOLD_MARGIN)' \
              REPAIR_AREA_PER_PERIOD='$(REPAIR_AREA_PER_PERIOD)' \
              CLOCK_MUX_CELLS='$(CLOCK_MUX_CELLS)' \
              TEST_NETS_AFTER_TREE='$(TEST_NETS_AFTER_TREE)' \
              FILL_CELLS='$(strip $(FILL_CELLS))' \
              GDS_HOOK='$(GDS_HOOK)' \
              GDS_TECH='$(GDS_TECH)' \
              GDS_CELLS='$(strip $(GDS_CELLS))' \
              GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
              GDS_PYTHON='$(PYTHON_EXE)' \
              FINAL_NETLIST='$(FINAL_NETLIST)' \
              FINAL_LEF='$(FINAL_LEF)' \
              FINAL_GDS='$(FINAL_GDS)'

BACKEND_SCRIPTS = $(LAYOUT_SCRIPTS) flow/backend.tcl $(REPAIR_HOOK)
# The mode files and every file beside them, which they source
BACKEND_SDC     = $(sort $(FUNC_SDC) $(SHIFT_SDC) $(wildcard $(dir $(FUNC_SDC))*.sdc))

backend_stamp = $(call content_stamp,$(1) $(BACKEND_SCRIPTS) $(BACKEND_SDC) $(2),$(LAYOUT_ENV) $(BACKEND_ENV))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

cts:    $(CTS_ODB)
repair: $(REPAIR_ODB)
route:  $(ROUTE_ODB)
insertion: $(INSERTION_ODB)
eco:    $(ECO_ODB)
final:  $(FINAL_DEF) $(FINAL_GDS)

$(STAMPS)/cts.sha: $(PLACE_ODB) FORCE | $(STAMPS)
	$(call backend_stamp,$(PLACE_ODB),flow/cts.tcl $(CTS_HOOK))

$(CTS_ODB): $(STAMPS)/cts.sha
	$(call layout_stage,flow/cts.tcl,$(PLACE_ODB),$(CTS_DIR),$(DESIGN)_cts,$(BACKEND_ENV))

$(STAMPS)/repair_func.sha: $(CTS_ODB) FORCE | $(STAMPS)
	$(call backend_stamp,$(CTS_ODB),flow/repair.tcl)

$(REPAIR_FUNC_ODB): $(STAMPS)/repair_func.sha
	$(call layout_stage,flow/repair.tcl,$(CTS_ODB),$(CTS_DIR),$(DESIGN)_repair_func,$(BACKEND_ENV) REPAIR_MODE=func)

$(STAMPS)/repair_shift.sha: $(REPAIR_FUNC_ODB) FORCE | $(STAMPS)
	$(call backend_stamp,$(REPAIR_FUNC_ODB),flow/repair.tcl)

$(REPAIR_ODB): $(STAMPS)/repair_shift.sha
	$(call layout_stage,flow/repair.tcl,$(REPAIR_FUNC_ODB),$(CTS_DIR),$(DESIGN)_repair_shift,$(BACKEND_ENV) REPAIR_MODE=shift)

$(STAMPS)/route.sha: $(REPAIR_ODB) FORCE | $(STAMPS)
	$(call backend_stamp,$(REPAIR_ODB),flow/route.tcl $(ROUTE_HOOK))

$(ROUTE_ODB): $(STAMPS)/route.sha
	$(call layout_stage,flow/route.tcl,$(REPAIR_ODB),$(ROUTE_DIR),$(DESIGN)_route,$(BACKEND_ENV))

# The pads are trimmed on the routed trees, ahead of the ECO, which then
# mends any path that the moved clock arrival costs.
$(STAMPS)/insertion.sha: $(ROUTE_ODB) FORCE | $(STAMPS)
	$(call backend_stamp,$(ROUTE_ODB),flow/insertion.tcl $(ROUTE_HOOK))

$(INSERTION_ODB): $(STAMPS)/insertion.sha
	$(call layout_stage,flow/insertion.tcl,$(ROUTE_ODB),$(ROUTE_DIR),$(DESIGN)_insertion,$(BACKEND_ENV))

# Where a release sets a flop flavour margin, the flops that capture the
# closest paths take the SLVT flavour ahead of the ECO, which then mends
# their hold in both modes.
$(STAMPS)/flavor.sha: $(INSERTION_ODB) FORCE | $(STAMPS)
	$(call content_stamp,$(INSERTION_ODB) $(BACKEND_SCRIPTS) $(BACKEND_SDC) flow/flavor.tcl,$(LAYOUT_ENV) $(BACKEND_ENV) FLOP_FLAVOR_MARGIN=$(FLOP_FLAVOR_MARGIN))

$(FLAVOR_ODB): $(STAMPS)/flavor.sha
	$(call layout_stage,flow/flavor.tcl,$(INSERTION_ODB),$(ROUTE_DIR),$(DESIGN)_flavor,$(BACKEND_ENV) \
	    FLOP_FLAVOR_MARGIN='$(FLOP_FLAVOR_MARGIN)')

ECO_SHIFT_INPUT = $(if $(strip $(FLOP_FLAVOR_MARGIN)),$(FLAVOR_ODB),$(INSERTION_ODB))

# The functional ECO comes last. Shift hold buffers on a scan input once
# ran past the functional bound of that port, which only a functional
# session sees, and its setup repair then shortens them.
$(STAMPS)/eco_shift.sha: $(ECO_SHIFT_INPUT) FORCE | $(STAMPS)
	$(call backend_stamp,$(ECO_SHIFT_INPUT),flow/eco.tcl $(ROUTE_HOOK))

$(ECO_SHIFT_ODB): $(STAMPS)/eco_shift.sha
	$(call layout_stage,flow/eco.tcl,$(ECO_SHIFT_INPUT),$(ROUTE_DIR),$(DESIGN)_eco_shift,$(BACKEND_ENV) ECO_MODE=shift)

$(STAMPS)/eco_func.sha: $(ECO_SHIFT_ODB) FORCE | $(STAMPS)
	$(call backend_stamp,$(ECO_SHIFT_ODB),flow/eco.tcl $(ROUTE_HOOK))

$(ECO_ODB): $(STAMPS)/eco_func.sha
	$(call layout_stage,flow/eco.tcl,$(ECO_SHIFT_ODB),$(ROUTE_DIR),$(DESIGN)_eco_func,$(BACKEND_ENV) ECO_MODE=func)

$(STAMPS)/final.sha: $(ECO_ODB) FORCE | $(STAMPS)
	$(call backend_stamp,$(ECO_ODB),flow/finish.tcl flow/gds_pins.py $(GDS_HOOK))

$(FINAL_ODB): $(STAMPS)/final.sha
	$(call layout_stage,flow/finish.tcl,$(ECO_ODB),$(FINAL_DIR),$(DESIGN)_final,$(BACKEND_ENV))

$(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_LEF): $(FINAL_ODB)

# One session a corner for each timing view, on sign-off's extraction, so
# the views follow a sign-off run of the final layout
SIGNOFF_RUN_DIR      = build/signoff/$(DESIGN)
SIGNOFF_SPEF_slow    = $(SIGNOFF_RUN_DIR)/parasitics/SS.spef
SIGNOFF_SPEF_typical = $(SIGNOFF_RUN_DIR)/parasitics/TT.spef
SIGNOFF_SPEF_fast    = $(SIGNOFF_RUN_DIR)/parasitics/FF.spef

# The sign-off run must have judged the layout as it stands, byte for byte
SIGNOFF_JUDGED = python3 -c "import hashlib, json, sys; \
    inputs = json.load(open('$(SIGNOFF_RUN_DIR)/report.json'))['inputs']; \
    digest = hashlib.sha256(open('$(FINAL_DEF)', 'rb').read()).hexdigest(); \
    sys.exit(0 if inputs.get('$(FINAL_DEF)') == digest else \
             'views: the sign-off run in $(SIGNOFF_RUN_DIR) did not judge $(FINAL_DEF) as it stands')"

views: $(FINAL_VIEWS)

.SECONDEXPANSION:
$(FINAL_DIR)/$(DESIGN)_%.lib: $(FINAL_ODB) $$(SIGNOFF_SPEF_$$*)
	@$(SIGNOFF_JUDGED)
	$(call layout_stage,flow/finish.tcl,$(FINAL_ODB),$(FINAL_DIR),$(DESIGN)_view_$*,$(BACKEND_ENV) \
	    VIEW_CORNER=$* VIEW_FILE=$@ VIEW_SPEF=$(SIGNOFF_SPEF_$*))

# Slack, limits and clocks of the final layout at sign-off
signoff-slack: $(FINAL_DEF) $(FINAL_GDS)
	signoff run signoff/$(DESIGN).toml --only slack,electrical,clocks --out $(SIGNOFF_SLACK_DIR)

# ----------------------------------------------------------------------------
# Picture of the routed layout
# ----------------------------------------------------------------------------

# The full picture shows the signal wires over the cells coloured by unit;
# the small copy for the README is the same picture scaled down.
layout-image: $(LAYOUT_IMAGE) $(LAYOUT_IMAGE_SMALL)

$(LAYOUT_IMAGE): $(FINAL_ODB) flow/image.tcl
	@mkdir -p $(@D)
	env $(call settings,TECH_LEF CELL_LEFS MACRO_LEF) IMAGE_DEF='$(FINAL_DEF)' IMAGE_PNG='$@' \
	    IMAGE_RESOLUTION='$(IMAGE_RESOLUTION)' IMAGE_LAYERS='$(LAYOUT_IMAGE_LAYERS)' \
	    QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -no_init -no_splash -exit flow/image.tcl > $(FINAL_DIR)/image.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/image.log; exit 1; }

$(LAYOUT_IMAGE_SMALL): $(LAYOUT_IMAGE)
	convert $< -resize $(LAYOUT_SMALL_WIDTH)x -colors 128 -strip PNG8:$@

# The README's picture draws the final layout as the placed one is drawn,
# cells coloured by unit and macro outlines without wires, so that the
# units stay apart. It is drawn full size and kept only scaled down.
layout-cells-image: $(LAYOUT_CELLS_IMAGE)

$(LAYOUT_CELLS_IMAGE): $(FINAL_ODB) flow/image.tcl
	@mkdir -p $(@D)
	env $(call settings,TECH_LEF CELL_LEFS MACRO_LEF) IMAGE_DEF='$(FINAL_DEF)' \
	    IMAGE_PNG='$(FINAL_DIR)/cells_full.png' IMAGE_RESOLUTION='$(IMAGE_RESOLUTION)' \
	    QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -no_init -no_splash -exit flow/image.tcl > $(FINAL_DIR)/cells_image.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/cells_image.log; exit 1; }
	convert $(FINAL_DIR)/cells_full.png -resize $(LAYOUT_SMALL_WIDTH)x -colors 64 -strip PNG8:$@

.PHONY: cts repair route insertion eco final views signoff-slack layout-image layout-cells-image
