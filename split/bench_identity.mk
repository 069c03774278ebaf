# ============================================================================
# bench_identity.mk  Release 4.0's bench runs against release 1.3's
# ============================================================================

# The sources of both releases are read as they stand and never rebuilt
# here, so a missing one fails the check.
BENCH_IDENTITY_DIR       = build/$(DESIGN)-$(SPLIT_TAG)/bench_identity
BENCH_IDENTITY_SOURCE    = build/$(DESIGN)-$(SPLIT_TAG)/source
BENCH_IDENTITY_DESIGN    = $(BENCH_IDENTITY_SOURCE)/design.json
BENCH_IDENTITY_TRACE     = split/bench_trace.sv
BENCH_IDENTITY_JOBS      = 4
BENCH_IDENTITY_FIGURES   = workload:vectors_per_kilocycle latency:uncontended_latency_cycles
BENCH_IDENTITY_BAD_CASE  = tests/cases/bank_read_late.sed
BENCH_IDENTITY_BAD_DIR   = $(BENCH_IDENTITY_DIR)/bad
BENCH_IDENTITY_CELLS     = $(BENCH_IDENTITY_DIR)/cells/models.f

# Every bank word starts at zero in both releases, where the simulator would
# leave it unknown, so that a word read before its first write is compared
# as a value
BENCH_IDENTITY_REFERENCE_TOPS = hvx_tb $(GATESIM_TOP_FLAG) hvx_bench_trace \
                                $(GATESIM_TOP_FLAG) hvx_bank_zero_one_macro
BENCH_IDENTITY_CANDIDATE_TOPS = hvx_tb $(GATESIM_TOP_FLAG) hvx_bench_trace \
                                $(GATESIM_TOP_FLAG) hvx_bank_zero_two_macros

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------

# The cell models are a copy of the check's own, since the shared copy is
# written again whenever its script changes and other checks read it.
$(BENCH_IDENTITY_CELLS): scripts/cell_models.sh
	@scripts/cell_models.sh $(CELL_MODEL_DIR) $(dir $@)

# RTL, macro models and bench as the design file names them, then the cell
# models and the trace module. Arguments: design file, file list
define bench_identity_files
	@test -f $(1) || { echo "BENCH IDENTITY FAIL: missing design file $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print("\n".join(["+incdir+" + folder for folder in design["bench"]["inc"]] + design["files"] \
	        + ["macros/%s.v" % macro for macro in design["macros"]] + design["bench"]["files"]))' $(1) > $(2)
	@cat $(BENCH_IDENTITY_CELLS) >> $(2)
	@echo $(BENCH_IDENTITY_TRACE) >> $(2)
endef

# Arguments: work folder, candidate design file, name
bench_identity = scripts/bench_identity.py --work $(1) --jobs $(BENCH_IDENTITY_JOBS) \
    --reference-design $(METAL_DESIGN_JSON) --candidate-design $(2) \
    --reference-command '$(call bench_command,$(BENCH_IDENTITY_REFERENCE_TOPS),$(1)/reference.f,)' \
    --candidate-command '$(call bench_command,$(BENCH_IDENTITY_CANDIDATE_TOPS),$(1)/candidate.f,)' \
    --reference-name 'release 1.3' --candidate-name '$(3)' \
    $(addprefix --figure ,$(BENCH_IDENTITY_FIGURES))

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

split-bench-identity: $(BENCH_IDENTITY_CELLS)
	$(call bench_identity_files,$(METAL_DESIGN_JSON),$(BENCH_IDENTITY_DIR)/reference.f)
	$(call bench_identity_files,$(BENCH_IDENTITY_DESIGN),$(BENCH_IDENTITY_DIR)/candidate.f)
	@$(call bench_identity,$(BENCH_IDENTITY_DIR),$(BENCH_IDENTITY_DESIGN),release 4.0)

# ----------------------------------------------------------------------------
# Planted wrapper
# ----------------------------------------------------------------------------

# Release 4.0 with one register more on the bank's read data. It stands on
# the bank's gated read clock, so each read gives the word of the read before.
split-bench-identity-bad: $(BENCH_IDENTITY_CELLS)
	$(call bench_identity_files,$(METAL_DESIGN_JSON),$(BENCH_IDENTITY_BAD_DIR)/reference.f)
	$(call bench_identity_files,$(BENCH_IDENTITY_DESIGN),$(BENCH_IDENTITY_BAD_DIR)/release.f)
	@sed -f $(BENCH_IDENTITY_BAD_CASE) $(BENCH_IDENTITY_SOURCE)/rtl/hvx_bank_ram.v \
	    > $(BENCH_IDENTITY_BAD_DIR)/hvx_bank_ram.v
	@! cmp -s $(BENCH_IDENTITY_SOURCE)/rtl/hvx_bank_ram.v $(BENCH_IDENTITY_BAD_DIR)/hvx_bank_ram.v || \
	    { echo "BENCH IDENTITY FAIL: $(BENCH_IDENTITY_BAD_CASE) changes nothing"; exit 1; }
	@sed 's|^$(BENCH_IDENTITY_SOURCE)/rtl/hvx_bank_ram.v$$|$(BENCH_IDENTITY_BAD_DIR)/hvx_bank_ram.v|' \
	    $(BENCH_IDENTITY_BAD_DIR)/release.f > $(BENCH_IDENTITY_BAD_DIR)/candidate.f
	@grep -qx '$(BENCH_IDENTITY_BAD_DIR)/hvx_bank_ram.v' $(BENCH_IDENTITY_BAD_DIR)/candidate.f || \
	    { echo "BENCH IDENTITY FAIL: no bank wrapper in $(BENCH_IDENTITY_BAD_DIR)/release.f"; exit 1; }
	@scripts/expect_failure.sh split-bench-identity-bad "run workload: ports differ first at" \
	    $(call bench_identity,$(BENCH_IDENTITY_BAD_DIR),$(BENCH_IDENTITY_DESIGN),planted wrapper)

.PHONY: split-bench-identity split-bench-identity-bad
