# Reference model, test cases and protocol models

PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE = 1

.PHONY: model test cases cases-check estimate

# Murphi models, about five minutes on two threads
model:
	$(PYTHON) murphi/run_models.py

test:
	$(PYTHON) -m pytest -q -p no:cacheprovider .

cases:
	$(PYTHON) gen_cases.py

cases-check:
	$(PYTHON) gen_cases.py --check

estimate:
	$(PYTHON) estimate.py
