# MURPHI MODELS

MODELS := merge merge_pipeline
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

export MODEL_BUILD MODEL_THREADS MODEL_TIMEOUT

.PHONY: model

# Each model must pass, and each line of formal/mutants.txt (a model with one
# design switch set to false) must fail with the error named there.
model:
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install rumur)" >&2; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler" >&2; exit 1; }
	@for name in $(MODELS); do \
	  formal/check_model.sh formal/$$name.m - - || exit 1; \
	done
	@while read name switch expected; do \
	  formal/check_model.sh formal/$$name.m $$switch "$$expected" < /dev/null || exit 1; \
	done < formal/mutants.txt
