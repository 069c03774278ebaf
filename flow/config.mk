# ============================================================================
# config.mk  Flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

PLATFORM          = asap7
PLATFORM_DIR      = $(FLOW_HOME)/platforms/$(PLATFORM)
LIB_DIR           = $(PLATFORM_DIR)/lib/NLDM
MACRO             = fakeregfile_128x64
MACRO_LIB         = $(LIB_DIR)/$(MACRO).lib
MACRO_LEF         = $(PLATFORM_DIR)/lef/$(MACRO).lef

# Clock periods (ps)
ICLK_PERIOD       = 941
ECLK_PERIOD       = 941
RCLK_PERIOD       = 4000
TCLK_PERIOD       = 10000

CLOCK_PORTS       = iclk eclk rclk tclk
SCAN_ENABLE_PORT  = scan_en
SCAN_OUTPUT_PORTS = scan_out

# ----------------------------------------------------------------------------
# Corners and threshold flavours
# ----------------------------------------------------------------------------

# Flavours in use, in the order the kit names them (L, R, SL)
VT_LIST           = LVT RVT

vt_tag            = $(patsubst %VT,%,$(1))
corner_libs       = $(foreach vt,$(call vt_tag,$(VT_LIST)), \
                      $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

SLOW_LIB_FILES    = $(strip $(call corner_libs,SS)) $(MACRO_LIB)
TYPICAL_LIB_FILES = $(strip $(call corner_libs,TT)) $(MACRO_LIB)
FAST_LIB_FILES    = $(strip $(call corner_libs,FF)) $(MACRO_LIB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_THREADS     = 8
SYNTH_EFFORT      = high
SYNTH_LIBS        = $(SLOW_LIB_FILES)

# Layout estimate figures, as name and value pairs
# Paths between registers are built with 5% of late derate above the one of
# the constraints, as room for what placement and routing lose.
SYNTH_FIGURES     = derate 0.05

# Empty keeps the RTL default, else NAME=VALUE words for the top
SYNTH_PARAMETERS  =

# Barred cells
# The fractional sizes follow the kit's own routability list. DFFHQx4 and
# the falling-edge and set/reset flops have no scan twin, and SDFH is put
# in only after the floorplan. FAx1 is the kit's only full adder, so timing
# repair could not upsize one on a path that wires lengthen, and sums are
# built from gates.
SYNTH_DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* \
                    DFFHQx4_* DFFLQ* DFFASR* SDF* \
                    DHL* DLL* \
                    FAx1_*

# Constraints
FUNC_SDC          = constraints/hvx_func.sdc
SYNTH_SDC_DIR     = /opt/signoff

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_THREADS       = 8
EQUIV_BUDGET_S      = 1500
EQUIV_IGNORED_CELLS =

# ============================================================================
# Floorplan, power grid, scan and placement
# ============================================================================

PNR_THREADS              = 8

# Views
TECH_LEF                 = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS                = $(foreach vt,$(call vt_tag,$(VT_LIST)), \
                             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PLACE_SITE               = asap7sc7p5t

# Cells barred from repair: the kit's routability list, and every
# sequential and clock cell, which only synthesis and scan put in
PLACE_DONT_USE           = *x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHL* DLL* ICG* FAx1_*

# Outline (um), fixed at RTL freeze: 54% utilization and a core 1.3 times
# as tall as wide for the netlist of that commit
DIE_AREA                 = 0 0 113.184 146.610
CORE_AREA                = 1.08 1.08 112.104 145.530

# Macro rows
# Destination and bank, and the half where a bank takes two macros, come
# from the bank macro's instance path. In the
# unit patterns, @ stands for the destination. The crossbar depth is how
# many levels of gates that feed only one destination's write registers
# are held in its channel. At 0 the crossbar stays in the spine. Held in
# the channels, each stager head bit ran to all four of them, and the
# routed layout had 1,581 nets over the macros against 1,047 and 11 ps
# less setup slack at SS.
MACRO_SLOT_REGEXP        = g_dest\[([0-3])\]\..*g_bank\[([01])\]\.
MACRO_COUNT              = 8
MACROS_PER_BANK          = 1
MACRO_STACK_GAP          = 0.54
MACRO_HALO_X             = 2.0
MACRO_HALO_Y             = 1.08
MACRO_BACK_GAP           = 0.54
MACRO_ACCESS_LAYER       = M5
ROW_MIN_WIDTH            = 5.4
CHANNEL_DENSITY          = 0.60
CHANNEL_CELLS            = g_dest\[@\].u_queue.* g_dest\[@\].u_merge.*
EAST_CELLS               = g_dest\[@\].u_merge.skid_* g_dest\[@\].u_merge.output_*
CHANNEL_CROSSBAR_DEPTH   = 0
SOUTH_STRIP              = 4.32
HOLD_CELL                = BUFx2_ASAP7_75t_R
MACRO_HOLD_CELLS_PER_PIN = 5

# Input and credit registers held beside their pins, by patterns in which @
# stands for the pipe, and the width of their strip (um). Empty leaves them
# free, as in releases 1.0 to 2.1.
INGRESS_CELLS            =
INGRESS_WIDTH            =

# With 1, each port register is set beside its pin before the legal
# placement: in its strip at its pin's height, or at the core's edge by its
# pin where no strip holds it. The specification holds the input registers
# within 20 um of their pins and the credit and egress registers beside
# theirs; left to the placer, release 1.0's input registers came up to
# 89 um from their pins and its credit registers up to 114 um.
PORT_REGISTERS_AT_PINS   = 1

# Taps
TAP_CELL                 = TAPCELL_ASAP7_75t_R
TAP_DISTANCE             = 25

# Pins and routing layers
# M1 holds the cells' own pins and rails, so signals start on M2.
PIN_LAYER_SIDE           = M4
PIN_LAYER_SOUTH          = M5
SIGNAL_LAYERS            = M2-M7
CLOCK_LAYERS             = M4-M7

# Power grid straps (um): width, spacing, pitch and offset from the core edge
PDN_M5                   = 0.120  0.072  5.40  0.300
PDN_M6                   = 0.288  0.096  5.40  0.513
PDN_M7                   = 0.544 10.256 21.60  5.000
PDN_M8                   = 1.600  3.800 10.80  2.000
PDN_M9                   = 1.600  3.800 10.80  2.000
PDN_MACRO_M5             = 0.120  0.072  2.70  1.500

# Scan
SCAN_CHAINS              = 16
SCAN_LOCKUP_CELL         = DLLx1_ASAP7_75t_R
SCAN_PORT_BUFFER         = BUFx2_ASAP7_75t_R
SCAN_DOMAIN_CLOCKS       = eclk iclk rclk
SYNC_INSTANCE_PATTERN    = *_sync

# Floorplan check: the netlist fits the outline while its utilization at
# the floorplan stays within the tolerance of the planned figure
CORE_UTILIZATION            = 54
CORE_ASPECT                 = 1.3
CHECK_UTILIZATION_TOLERANCE = 1.0
CHECK_TOP_SIGNAL_LAYER      = M7

# Placement
PLACE_DENSITY            = 0.65
PLACE_SEED               = 1
PLACE_BUFFER_PORTS       = 1
PLACE_REPORT_PATHS       = 30

# Hold the scan_en and test_mode trees as placement builds them
HOLD_TEST_NETS           = 0

# ============================================================================
# Clock tree, timing repair, routing and finishing
# ============================================================================

SHIFT_SDC                 = constraints/hvx_shift.sdc

# Wire estimates ahead of routing
CTS_WIRE_LAYER            = M5
SIGNAL_WIRE_LAYER         = M3

# Clock trees (ps)
CTS_BUFFERS               = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
                            BUFx12f_ASAP7_75t_R
CTS_ROOT_BUFFER           = BUFx16f_ASAP7_75t_R
CTS_GATE_CELLS            = ICGx*_ASAP7_75t_R
CTS_NDR                   = half
CTS_MAX_SKEW              = 40
CTS_MAX_SLEW              = 70

# Root mux cell of each clock, held through the later stages, or empty to
# let the tree's repair size them
CLOCK_MUX_CELLS           =

# With 1, the held scan_en and test_mode trees are repaired again once the
# tree has sized the clock gates
TEST_NETS_AFTER_TREE      = 0

# Insertion at the typical corner (ps)
CLOCK_INSERTION           = 350
CLOCK_INSERTION_CLOCKS    = iclk eclk
CLOCK_INSERTION_TOLERANCE = 8
CLOCK_PAD_BUFFER          = BUFx4_ASAP7_75t_R
CLOCK_PAD_TRIM_BUFFERS    = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R \
                            BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
                            BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
CLOCK_MAX_PADS            = 12

# Placement estimate at which the tree stage sizes the pads
CLOCK_PAD_AIM             = $(CLOCK_INSERTION)

# Routed trim of the pads: the lowest insertion that still matches the
# pipes' trees, and the bounds of the search
CLOCK_INSERTION_LEAST     = 328
CLOCK_TRIM_UPPER          = $(CLOCK_INSERTION)
CLOCK_TRIM_MAX_SWAPS      = 3
CLOCK_TRIM_ROUNDS         = 3

# Port interfaces whose registers are held to their mean arrival
PORT_GROUPS               = ingress0 {in0_valid in0_vector* in0_dest*} \
                            ingress1 {in1_valid in1_vector* in1_dest*} \
                            ingress2 {in2_valid in2_vector* in2_dest*} \
                            ingress3 {in3_valid in3_vector* in3_dest*} \
                            credits  {in*_credit} \
                            egress0  {out0_valid out0_vector* out0_source*} \
                            egress1  {out1_valid out1_vector* out1_source*} \
                            egress2  {out2_valid out2_vector* out2_source*} \
                            egress3  {out3_valid out3_vector* out3_source*} \
                            ready    {out*_ready} \
                            register {reg_*}

# Largest distance of a port register from its interface's mean at SS
# that the tree stage leaves (ps), or empty to leave the tree as built, and
# the interfaces as the port register script takes them
PORT_REGISTER_AIM         =
PORT_REGISTER_GROUPS      = ingress0 in0_* ingress1 in1_* ingress2 in2_* ingress3 in3_* \
                            egress0 out0_* egress1 out1_* egress2 out2_* egress3 out3_* \
                            register reg_*

# Latest arrival of a flop behind a clock gate after its clock's mean at
# SS that the tree stage leaves (ps), or empty to leave the gates as built
GATED_FLOP_AIM            =

# Bank macro clocks
MACRO_CLOCK_PINS          = wclk rclk
MACRO_CLOCK_GATE          = ICGx4_ASAP7_75t_R

# tclk feed (ps)
TCLK_PORT                 = tclk
TCLK_ROOT_BUFFER          = BUFx12f_ASAP7_75t_R
TCLK_BRANCH_BUFFER        = BUFx6f_ASAP7_75t_R
TCLK_PAD_BUFFER           = BUFx2_ASAP7_75t_R
TCLK_MATCH                = 6
TCLK_MAX_PADS             = 40

# Repair (ps)
REPAIR_CORNERS            = slow typical fast
SETUP_MARGIN              = 10
HOLD_MARGIN               = 5

# Area that setup repair may spend for 1% of the period (percent), empty
# for the repair's own price
REPAIR_AREA_PER_PERIOD    =

# Routing (ps)
ROUTE_CORNERS             = slow typical fast
ROUTE_LAYER_ADJUSTMENT    = M2-M3 0.25 M4-M7 0.10
ROUTE_SETUP_LIMIT         = 20
ROUTE_HOLD_LIMIT          = 10
RCX_RULES                 = $(PLATFORM_DIR)/rcx_patterns.rules

# Last repair on the routed layout (ps)
ECO_CORNERS               = slow typical fast
ECO_SETUP_MARGIN          = 5
ECO_HOLD_MARGIN           = 3
ECO_SHIFT_HOLD_MARGIN     =

# Functional setup slack at SS on the routed layout below which a path's
# capturing flop takes the SLVT flavour of its cell (ps), or empty to keep
# every flop as synthesized
FLOP_FLAVOR_MARGIN        =

# Fill and stream
FILL_CELLS                = $(foreach vt,$(call vt_tag,$(VT_LIST)), \
                              $(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 \
                                FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
GDS_TECH                  = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS                 = $(foreach vt,$(call vt_tag,$(VT_LIST)), \
                              $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY           = $(MACRO).*
VIEW_CORNERS              = slow typical fast
