# Protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC ?= cc

# Each variant flips one switch of a model and must stop at the named property.
MODEL_VARIANTS := messages_extend pipeline_projection pipeline_check

messages_extend_MODEL := mpa_messages
messages_extend_EDIT := s/LITERAL_EXTEND : false/LITERAL_EXTEND : true/
messages_extend_EXPECT := header misdelineated

pipeline_projection_MODEL := mpa_pipeline
pipeline_projection_EDIT := s/PROJECTION_OWN_ONLY : false/PROJECTION_OWN_ONLY : true/
pipeline_projection_EXPECT := resume after another connection's range

pipeline_check_MODEL := mpa_pipeline
pipeline_check_EDIT := s/CHECK_LATE : false/CHECK_LATE : true/
pipeline_check_EXPECT := stale context at the decision

.PHONY: model model-check model-variants

model: model-check model-variants
	@echo "model: all models and variants behaved as expected"

# check each model in full
model-check:
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in mpa_messages mpa_pipeline; do \
	  echo "model: generating $$name"; \
	  rumur --deadlock-detection off --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c $(MODEL_SOURCE)/$$name.m; \
	  echo "model: compiling $$name"; \
	  $(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  echo "model: checking $$name (log in $(MODEL_BUILD)/$$name.log)"; \
	  start=$$(date +%s); \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then echo "model: $$name FAILED, over $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -A2 "error trace for" $(MODEL_BUILD)/$$name.log || true; \
	    echo "model: $$name FAILED"; exit 1; \
	  fi; \
	  if grep -q "not hit" $(MODEL_BUILD)/$$name.log; then \
	    grep "not hit" $(MODEL_BUILD)/$$name.log; \
	    echo "model: $$name FAILED, a scenario was not reached"; exit 1; \
	  fi; \
	  states=$$(grep -E "^[[:space:]]*[0-9]+ states," $(MODEL_BUILD)/$$name.log | awk '{print $$1}'); \
	  if [ -z "$$states" ]; then echo "model: $$name FAILED, no state count in the log"; exit 1; fi; \
	  echo "model: $$name passed, $$states states in $$seconds s"; \
	done

# run each variant and require its counterexample
model-variants:
	@mkdir -p $(MODEL_BUILD)
	@set -e; for variant in $(MODEL_VARIANTS); do \
	  case $$variant in \
	    messages_extend) model='$(messages_extend_MODEL)'; edit='$(messages_extend_EDIT)'; expect="$(messages_extend_EXPECT)";; \
	    pipeline_projection) model='$(pipeline_projection_MODEL)'; edit='$(pipeline_projection_EDIT)'; expect="$(pipeline_projection_EXPECT)";; \
	    pipeline_check) model='$(pipeline_check_MODEL)'; edit='$(pipeline_check_EDIT)'; expect="$(pipeline_check_EXPECT)";; \
	  esac; \
	  echo "model: variant $$variant of $$model"; \
	  sed "$$edit" $(MODEL_SOURCE)/$$model.m > $(MODEL_BUILD)/$$variant.m; \
	  if cmp -s $(MODEL_SOURCE)/$$model.m $(MODEL_BUILD)/$$variant.m; then echo "model: variant $$variant FAILED, its switch was not found"; exit 1; fi; \
	  rumur --deadlock-detection off --threads 1 --output $(MODEL_BUILD)/$$variant.c $(MODEL_BUILD)/$$variant.m; \
	  $(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $(MODEL_BUILD)/$$variant $(MODEL_BUILD)/$$variant.c -lpthread; \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$variant > $(MODEL_BUILD)/$$variant.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qF "$$expect" $(MODEL_BUILD)/$$variant.log; then \
	    echo "model: variant $$variant FAILED, expected a counterexample at: $$expect"; exit 1; \
	  fi; \
	  echo "model: variant $$variant stopped at: $$expect"; \
	done
