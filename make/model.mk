# Murphi models of the ordering protocol (rumur). Not part of CI.

MODEL_DIR := build/model
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300
MODELS := rob_messages rob_pipeline

# mutants of each model that must fail
MUTANTS_rob_messages := 1 2 3 4 5 6
MUTANTS_rob_pipeline := 1 2 3 4 5

RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-mutants

model: $(MODELS:%=$(MODEL_DIR)/%.log)

# The verifier exits non-zero on an error, and timeout exits 124 when a model
# runs past its limit, so either one stops make.
$(MODEL_DIR)/%.log: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $<
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.run 2>&1 || \
	  { tail -n 40 $(MODEL_DIR)/$*.run; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.run
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.run
	mv $(MODEL_DIR)/$*.run $@

# Each mutant is the model with MUTANT set. A mutant that passes, or that
# cannot be built, fails the target.
MUTANT_RUNS := $(foreach m,$(MODELS),$(foreach n,$(MUTANTS_$(m)),$(m).$(n)))

model-mutants:
	@mkdir -p $(MODEL_DIR)/mutants
	@set -e; for run in $(MUTANT_RUNS); do \
	  model=$${run%.*}; mutant=$${run##*.}; name=$(MODEL_DIR)/mutants/$$run; \
	  sed "s/^  MUTANT: 0;/  MUTANT: $$mutant;/" model/$$model.m > $$name.m; \
	  grep -q "^  MUTANT: $$mutant;" $$name.m; \
	  rumur $(RUMUR_FLAGS) --quiet --output $$name.c $$name.m; \
	  $(CC) $(MODEL_CFLAGS) -o $$name $$name.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $$name > $$name.log 2>&1; then \
	    echo "$$model mutant $$mutant passes"; exit 1; \
	  fi; \
	  grep -q "error trace" $$name.log || { echo "$$model mutant $$mutant did not run"; exit 1; }; \
	  echo "$$model mutant $$mutant: $$(grep -A3 'error trace for' $$name.log | grep -v '^[[:space:]]*$$' | sed -n 2p)"; \
	done
