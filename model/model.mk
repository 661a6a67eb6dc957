# Reference model, self-tests and test vectors

PYTHON ?= python3
CASES_DIR := tests/cases
VECTOR_TESTS := workload startup antiphase dead_branch full_scale link_faults \
  latency_min latency_max config resets input_faults solver_bound
VECTOR_FILES := $(foreach test,$(VECTOR_TESTS),$(foreach kind,len in out,$(test).$(kind)))

.PHONY: vectors check-vectors model-test

vectors:
	$(PYTHON) model/gen_vectors.py --out $(CASES_DIR)

# The vectors must come out of the generator unchanged, so we regenerate into a scratch
# folder and compare every file.
check-vectors:
	scratch=$$(mktemp -d); \
	trap 'rm -rf "$$scratch"' EXIT; \
	$(PYTHON) model/gen_vectors.py --out "$$scratch"; \
	for file in $(VECTOR_FILES); do \
	  cmp "$$scratch/$$file" "$(CASES_DIR)/$$file" || { echo "$$file differs from its generator"; exit 1; }; \
	done

model-test:
	$(PYTHON) model/test_arith.py
	$(PYTHON) model/test_model.py
