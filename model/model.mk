# Model tests, sigmoid table and golden cases

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

.PHONY: model-test model-fail-demo sigmoid-table golden-cases

model-test:
	$(PYTHON) $(MODEL_DIR)/test_model.py

# The sigmoid test must reject a fit of 16 segments of 0.5, which misses 2^-9.
# Exit status 1 is a failed assertion; anything else is an error of the run itself.
model-fail-demo:
	@status=0; $(PYTHON) $(MODEL_DIR)/test_model.py --only sigmoid_exhaustive --segment-width 0.5 || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "model-fail-demo: the coarse fit was rejected as expected"; \
	else \
	  echo "model-fail-demo: expected the sigmoid test to fail with status 1, got $$status"; \
	  exit 1; \
	fi

sigmoid-table:
	$(PYTHON) $(MODEL_DIR)/gen_sigmoid_table.py

golden-cases:
	$(PYTHON) $(MODEL_DIR)/make_cases.py
