# ============================================================================
# model.mk  Murphi protocol models, run outside CI
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_CC      := cc -O2 -mcx16

.PHONY: model model-protocol model-merge-pipe model-seeded

model: model-protocol model-merge-pipe model-seeded

# Generate, compile and run one verifier: $(1) run name, $(2) source,
# $(3) extra generator options. The run's output lands in $(1).out and its
# exit status in $(1).status (124 is the time limit).
define model_run
	rumur --quiet --threads $(MODEL_THREADS) $(3) --output $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).out 2>&1; \
	echo $$? > $(MODEL_BUILD)/$(1).status
	grep -v 'explored in\|liveness constraints proved' $(MODEL_BUILD)/$(1).out | tail -n 4
endef

# A nominal run passes only with exit status 0 and no error reported.
define model_pass
	test "$$(cat $(MODEL_BUILD)/$(1).status)" = 0
	grep -q 'No error found' $(MODEL_BUILD)/$(1).out
	! grep -q 'error(s) found\|deadlock\|violated\|failed' $(MODEL_BUILD)/$(1).out
endef

# A seeded run passes only if the verifier stopped in time on the named check.
define model_fail
	test "$$(cat $(MODEL_BUILD)/$(1).status)" = 1
	grep -q '$(2)' $(MODEL_BUILD)/$(1).out
endef

# Set a seeded fault: $(1) source, $(2) fault number, $(3) output.
define model_seed
	sed 's/^\(  SEEDED_FAULT *: \)0;/\1$(2);/' $(1) > $(3)
	grep -q '^  SEEDED_FAULT *: $(2);' $(3)
endef

$(MODEL_BUILD):
	mkdir -p $@

model-protocol: | $(MODEL_BUILD)
	$(call model_run,hvx_protocol,$(MODEL_SOURCE)/hvx_protocol.m,)
	$(call model_pass,hvx_protocol)

model-merge-pipe: | $(MODEL_BUILD)
	$(call model_run,hvx_merge_pipe,$(MODEL_SOURCE)/hvx_merge_pipe.m,)
	$(call model_pass,hvx_merge_pipe)

# Seeded faults
model-seeded: | $(MODEL_BUILD)
	$(call model_seed,$(MODEL_SOURCE)/hvx_protocol.m,1,$(MODEL_BUILD)/hvx_protocol_occupancy.m)
	$(call model_run,hvx_protocol_occupancy,$(MODEL_BUILD)/hvx_protocol_occupancy.m,)
	$(call model_fail,hvx_protocol_occupancy,invariant "bank never holds more than its words" failed)
	$(call model_seed,$(MODEL_SOURCE)/hvx_protocol.m,2,$(MODEL_BUILD)/hvx_protocol_pulse.m)
	$(call model_run,hvx_protocol_pulse,$(MODEL_BUILD)/hvx_protocol_pulse.m,)
	$(call model_fail,hvx_protocol_pulse,invariant "credits account for every word" failed)
	$(call model_seed,$(MODEL_SOURCE)/hvx_protocol.m,3,$(MODEL_BUILD)/hvx_protocol_stuck.m)
	$(call model_run,hvx_protocol_stuck,$(MODEL_BUILD)/hvx_protocol_stuck.m,)
	$(call model_fail,hvx_protocol_stuck,deadlock)
	$(call model_run,hvx_protocol_stuck_live,$(MODEL_BUILD)/hvx_protocol_stuck.m,--deadlock-detection off)
	$(call model_fail,hvx_protocol_stuck_live,liveness property "queues and stagers drain" violated)
	$(call model_seed,$(MODEL_SOURCE)/hvx_merge_pipe.m,1,$(MODEL_BUILD)/hvx_merge_pipe_in_flight.m)
	$(call model_run,hvx_merge_pipe_in_flight,$(MODEL_BUILD)/hvx_merge_pipe_in_flight.m,)
	$(call model_fail,hvx_merge_pipe_in_flight,prefetch overflow)
