# ============================================================================
# metal.mk  Release 1.3 sources and layout
# ============================================================================

METAL_NAME          = $(DESIGN)_metal
METAL_BUILD         = build/$(DESIGN)-metal
METAL_SOURCE        = $(METAL_BUILD)/source
METAL_STAMPS        = $(METAL_BUILD)/metal-stamps
METAL_PATCHES       = $(sort $(wildcard eco/metal/*.patch))
METAL_DESIGN_JSON   = $(METAL_SOURCE)/design.json
METAL_RTL_FILES     = $(addprefix $(METAL_SOURCE)/,$(RTL_FILES))
METAL_BENCH_FILES   = $(addprefix $(METAL_SOURCE)/,$(BENCH_FILES))
METAL_SYNTH_NETLIST = $(METAL_BUILD)/synth/$(DESIGN)_synth.v
METAL_SIGNOFF_DIR   = build/signoff/$(METAL_NAME)

# The layout, laid out anew through the grade's rules (eco/metal_layout.mk)
METAL_TAG           = metal
METAL_LAYOUT_BUILD  = build/$(DESIGN)-metal-layout
METAL_RELEASE_DIR   = $(METAL_LAYOUT_BUILD)/release
METAL_RELEASE_LEF   = $(METAL_RELEASE_DIR)/$(DESIGN).lef

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# Release 1.1's patches first, then those of release 1.3 in name order
metal-source: $(METAL_DESIGN_JSON)

$(METAL_STAMPS)/metal_source.sha: FORCE | $(METAL_STAMPS)
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCHES) $(METAL_PATCHES) scripts/eco_design.py,)

$(METAL_DESIGN_JSON): $(METAL_STAMPS)/metal_source.sha
	@rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(METAL_SOURCE)
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(METAL_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py $(METAL_SOURCE)/design.json $(METAL_SOURCE)

metal-synth: $(METAL_DESIGN_JSON)
	@$(MAKE) --no-print-directory synth BUILD=$(METAL_BUILD) RTL_FILES='$(METAL_RTL_FILES)'

.PHONY: metal-source metal-synth

$(METAL_STAMPS):
	@mkdir -p $@


# The clock gate check of release 1.3 must also fail with the access term
# taken off the stager root gates, and with the bridge's iclk copy of the
# held write flag loaded at every edge but the start of an access
METAL_GATE_CASES = $(GATE_CASES) \
                   flag_gate_closed:misses%an%edge%with%a%clear%pending \
                   bridge_copy_early:copies%a%held%word%outside%the%start

-include eco/metal_bench.mk
