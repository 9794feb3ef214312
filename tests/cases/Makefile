cases: gen_cases.py ../../model/sqp_model.py
	python3 gen_cases.py

.PHONY: cases
