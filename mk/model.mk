# reference model, case generator and their tests

MODEL_BUILD  := $(BUILD)/model
MODEL_PYTHON := PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

.PHONY: model-test model-cases model-cases-check model-target-cases model-replay

# pytest exits with 5 when it collects nothing, so an empty run fails here too
model-test:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) -m pytest -p no:cacheprovider -q -rfEx --basetemp=$(MODEL_BUILD)/pytest \
	  --junitxml=$(MODEL_BUILD)/pytest.xml model/tests

model-cases:
	$(MODEL_PYTHON) -m model.generate_cases tests/cases

model-cases-check:
	rm -rf $(MODEL_BUILD)/cases-check
	$(MODEL_PYTHON) -m model.generate_cases $(MODEL_BUILD)/cases-check > /dev/null
	diff -r tests/cases $(MODEL_BUILD)/cases-check

model-target-cases:
	$(MODEL_PYTHON) -m model.generate_cases --target $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) -m model.script $(MODEL_BUILD)/cases/target_*

model-replay:
	$(MODEL_PYTHON) -m model.script $(sort $(dir $(wildcard tests/cases/*/case.txt)))
