# Reference model, microcode assembler and the generated test cases

PYTHON ?= python3
MODEL_CASES := tests/cases
MODEL_BUILD := build/model

.PHONY: model model-test model-check

model:
	$(PYTHON) -B model/gen_cases.py --out $(MODEL_CASES)

model-test:
	$(PYTHON) -B -m unittest discover -s model -p 'test_*.py'

# Fails when the committed cases are not what the generator writes today.
# tests/cases also holds hand-written inputs of the own checks, which the
# generator does not write, so only its own cases are compared.
model-check: model-test
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) -B model/gen_cases.py --out $(MODEL_BUILD)/cases
	cases=$$(cd $(MODEL_BUILD)/cases && ls -d */); test -n "$$cases" || exit 1; \
	for case in $$cases; do diff -r $(MODEL_CASES)/$$case $(MODEL_BUILD)/cases/$$case || exit 1; done; \
	$(PYTHON) -B model/satipo_model.py $$(for case in $$cases; do echo $(MODEL_CASES)/$$case; done)
