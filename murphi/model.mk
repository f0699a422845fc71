# =============================================================================
# model.mk : rumur runs of the Murphi models
# =============================================================================

MODEL_DIR     ?= build/model
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300

.PHONY: model

model: $(MODEL_DIR)/stream_cut_discarded.result

# =============================================================================
# Checker recipe
# =============================================================================

# $(call model_check,source,constant set to true,message the run must fail with)
# A run with a message passes only if the checker stops with that error.
define model_check
	@mkdir -p $(MODEL_DIR)
	@rm -f $@
	@if [ -n "$(2)" ]; then \
	  sed -e 's/^\( *$(2) *:\) false;/\1 true;/' $(1) > $(basename $@).m; \
	  grep -q '^ *$(2) *: true;' $(basename $@).m \
	    || { echo "model: constant $(2) not found in $(1)"; exit 1; }; \
	else \
	  cp $(1) $(basename $@).m; \
	fi
	rumur --quiet --threads $(MODEL_THREADS) --output $(basename $@).c $(basename $@).m
	cc -O2 -mcx16 -o $(basename $@) $(basename $@).c -lpthread
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(basename $@) > $(basename $@).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(notdir $(basename $@)) timed out after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ -z "$(3)" ]; then \
	  [ $$status -eq 0 ] && grep -q 'No error found' $(basename $@).log; \
	else \
	  [ $$status -eq 1 ] && grep -q '$(3)' $(basename $@).log; \
	fi \
	  || { echo "model: $(notdir $(basename $@)) gave an unexpected result (exit $$status)"; \
	       tail -n 40 $(basename $@).log; exit 1; }
	@grep -h 'states, .* rules fired' $(basename $@).log > $@.tmp \
	  || { echo "model: no state count in $(basename $@).log"; exit 1; }
	@sed -i -e 's/^[[:space:]]*/$(notdir $(basename $@)): /' $@.tmp
	@mv $@.tmp $@
	@cat $@
endef

# =============================================================================
# Runs
# =============================================================================

# Each run waits for the one before, so that only one checker runs at a time.

$(MODEL_DIR)/posterior_pipeline.result: murphi/posterior_pipeline.m
	$(call model_check,$<,,)

$(MODEL_DIR)/posterior_shared_first.result: murphi/posterior_pipeline.m \
                                            $(MODEL_DIR)/posterior_pipeline.result
	$(call model_check,$<,SHARED_FIRST,read waits forever)

$(MODEL_DIR)/posterior_capture_always.result: murphi/posterior_pipeline.m \
                                              $(MODEL_DIR)/posterior_shared_first.result
	$(call model_check,$<,CAPTURE_ALWAYS,edge lost or repeated)

$(MODEL_DIR)/stream_protocol.result: murphi/stream_protocol.m \
                                     $(MODEL_DIR)/posterior_capture_always.result
	$(call model_check,$<,,)

$(MODEL_DIR)/stream_cut_discarded.result: murphi/stream_protocol.m \
                                          $(MODEL_DIR)/stream_protocol.result
	$(call model_check,$<,CUT_DISCARDED,output beat with no codeword outstanding)
