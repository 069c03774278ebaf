# ============================================================================
# lef_compare.mk  Release 3.0's abstract against release 1.3's
# ============================================================================

# Release 3.0's pins sit at new positions on a smaller outline, so its
# abstract is held to release 1.3's pins, edges and order along each edge
# rather than to their shapes. This target takes precedence over the
# compact-% route to the grade's comparison, which expects equal shapes.
COMPACT_LEF            ?= build/$(DESIGN)-$(COMPACT_TAG)/release/$(DESIGN).lef
COMPACT_LEF_RELEASED   ?= $(METAL_BUILD)/final/$(DESIGN).lef
COMPACT_LEF_PLANTED    ?= build/$(DESIGN)-$(COMPACT_TAG)/lef-planted

# Planted faults
COMPACT_LEF_SWAP_PINS   = in0_vector[0] in0_vector[1]
COMPACT_LEF_EDGE_PIN    = out3_ready
COMPACT_LEF_EDGE        = west
COMPACT_LEF_LAYER_PIN   = reg_ack
COMPACT_LEF_LAYER       = M7

# The statement of work asks for 1.3 times as tall as wide, which the
# floorplan check holds to 0.01 (0.77%). Release 1.3's die reads 1.2953 and
# release 3.0's 1.3021 on the site and row grid, 0.52% apart, so the two
# aspects may differ by up to 1%.
COMPACT_LEF_ASPECT      = 0.01

COMPACT_LEF_COMPARE     = python3 scripts/lef_compare.py --resized --released $(COMPACT_LEF_RELEASED) \
                          --aspect-tolerance $(COMPACT_LEF_ASPECT)

compact-lef-compare:
	@$(COMPACT_LEF_COMPARE) --candidate $(COMPACT_LEF)

	@mkdir -p $(COMPACT_LEF_PLANTED)
	@python3 tests/cases/lef_plant.py --case swap \
	    --pins '$(word 1,$(COMPACT_LEF_SWAP_PINS))' '$(word 2,$(COMPACT_LEF_SWAP_PINS))' \
	    --input $(COMPACT_LEF) --output $(COMPACT_LEF_PLANTED)/swap.lef
	@python3 tests/cases/lef_plant.py --case edge --pins '$(COMPACT_LEF_EDGE_PIN)' --edge $(COMPACT_LEF_EDGE) \
	    --input $(COMPACT_LEF) --output $(COMPACT_LEF_PLANTED)/edge.lef
	@python3 tests/cases/lef_plant.py --case layer --pins '$(COMPACT_LEF_LAYER_PIN)' --layer $(COMPACT_LEF_LAYER) \
	    --input $(COMPACT_LEF) --output $(COMPACT_LEF_PLANTED)/layer.lef

	@for pin in $(foreach pin,$(COMPACT_LEF_SWAP_PINS),'$(pin)'); do \
	    scripts/expect_failure.sh compact-lef-compare-swap "pin $$pin out of order on the" \
	        $(COMPACT_LEF_COMPARE) --candidate $(COMPACT_LEF_PLANTED)/swap.lef || exit 1; \
	done
	@scripts/expect_failure.sh compact-lef-compare-edge \
	    "pin $(COMPACT_LEF_EDGE_PIN) on the $(COMPACT_LEF_EDGE) edge, released" \
	    $(COMPACT_LEF_COMPARE) --candidate $(COMPACT_LEF_PLANTED)/edge.lef
	@scripts/expect_failure.sh compact-lef-compare-layer \
	    "pin $(COMPACT_LEF_LAYER_PIN) on layer $(COMPACT_LEF_LAYER), released" \
	    $(COMPACT_LEF_COMPARE) --candidate $(COMPACT_LEF_PLANTED)/layer.lef

.PHONY: compact-lef-compare
