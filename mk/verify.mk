.PHONY: model-check

MODEL_CASES ?= tests/cases

# reference model and the committed cases
model-check:
	python3 model/make_cases.py --check --out $(MODEL_CASES)
	python3 model/test_model.py
