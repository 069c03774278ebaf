# ============================================================================
# lef_compare.mk  Release 3.0's abstract against release 1.3's
# ============================================================================

# Release 3.0's pins sit at new positions on a smaller outline, so its
# abstract is held to release 1.3's pins, edges and order along each edge
# rather than to their shapes. This target takes precedence over the
# compact-% route to the grade's comparison, which expects equal shapes.
COMPACT_LEF            ?= build/$(DESIGN)-$(COMPACT_TAG)/release/$(DESIGN).lef
COMPACT_LEF_RELEASED   ?= $(METAL_RELEASE_LEF)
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

# The candidate and its planted copies: two pins swapped, a pin moved to
# another edge and a pin moved to another layer, each of which must fail
# Arguments: name of the target, comparison, candidate, folder of the copies
define resized_lef_compare
	@$(2) --candidate $(3)
	@mkdir -p $(4)
	@python3 tests/cases/lef_plant.py --case swap \
	    --pins '$(word 1,$(COMPACT_LEF_SWAP_PINS))' '$(word 2,$(COMPACT_LEF_SWAP_PINS))' \
	    --input $(3) --output $(4)/swap.lef
	@python3 tests/cases/lef_plant.py --case edge --pins '$(COMPACT_LEF_EDGE_PIN)' --edge $(COMPACT_LEF_EDGE) \
	    --input $(3) --output $(4)/edge.lef
	@python3 tests/cases/lef_plant.py --case layer --pins '$(COMPACT_LEF_LAYER_PIN)' --layer $(COMPACT_LEF_LAYER) \
	    --input $(3) --output $(4)/layer.lef
	@for pin in $(foreach pin,$(COMPACT_LEF_SWAP_PINS),'$(pin)'); do \
	    scripts/expect_failure.sh $(1)-swap "pin $$pin out of order on the" \
	        $(2) --candidate $(4)/swap.lef || exit 1; \
	done
	@scripts/expect_failure.sh $(1)-edge \
	    "pin $(COMPACT_LEF_EDGE_PIN) on the $(COMPACT_LEF_EDGE) edge, released" \
	    $(2) --candidate $(4)/edge.lef
	@scripts/expect_failure.sh $(1)-layer \
	    "pin $(COMPACT_LEF_LAYER_PIN) on layer $(COMPACT_LEF_LAYER), released" \
	    $(2) --candidate $(4)/layer.lef
endef

compact-lef-compare:
	$(call resized_lef_compare,compact-lef-compare,$(COMPACT_LEF_COMPARE),$(COMPACT_LEF),$(COMPACT_LEF_PLANTED))

.PHONY: compact-lef-compare
