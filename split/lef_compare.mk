# ============================================================================
# lef_compare.mk  Release 4.0's abstract against release 1.3's
# ============================================================================

# Release 4.0 keeps release 1.3's pins, edges and order along each edge on
# a larger outline, so its abstract is held to release 1.3's as release
# 3.0's is, with the outline grown instead of shrunk.
SPLIT_LEF            ?= build/$(DESIGN)-$(SPLIT_TAG)/release/$(DESIGN).lef
SPLIT_LEF_RELEASED   ?= $(METAL_RELEASE_LEF)
SPLIT_LEF_PLANTED    ?= build/$(DESIGN)-$(SPLIT_TAG)/lef-planted

SPLIT_LEF_COMPARE     = python3 scripts/lef_compare.py --resized --direction larger \
                        --released $(SPLIT_LEF_RELEASED) --aspect-tolerance $(COMPACT_LEF_ASPECT)

# The planted abstract of the wrong direction is the candidate shrunk to
# 80%, which leaves any outline within the die goal of 20,500 um2 (about
# 126 um wide) below release 1.3's 113.184 um.
SPLIT_LEF_SHRINK      = 0.8

split-lef-compare:
	$(call resized_lef_compare,split-lef-compare,$(SPLIT_LEF_COMPARE),$(SPLIT_LEF),$(SPLIT_LEF_PLANTED))
	@python3 tests/cases/lef_plant.py --case scale --factor $(SPLIT_LEF_SHRINK) \
	    --input $(SPLIT_LEF) --output $(SPLIT_LEF_PLANTED)/smaller.lef
	@scripts/expect_failure.sh split-lef-compare-direction "um is not above the released" \
	    $(SPLIT_LEF_COMPARE) --candidate $(SPLIT_LEF_PLANTED)/smaller.lef

.PHONY: split-lef-compare
