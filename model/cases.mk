# Test case generation

.PHONY: cases model_check

cases:
	python3 model/gen_cases.py --out tests/cases --seed 20250

model_check:
	python3 model/test_model.py
