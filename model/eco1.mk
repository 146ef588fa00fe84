# Output-limit vectors of ECO 1, from the four-lane case index

MODEL_PYTHON ?= python3

.PHONY: cases-eco1
cases-eco1:
	$(MODEL_PYTHON) model/gen_eco1_cases.py
