PYTHON ?= python3

case_inputs := model/bdms_model.py tests/gen_cases.py rtl/bdms_pkg.sv
case_stamp := build/model/cases.sha256

# cases are rebuilt when the hashes of their inputs change, since checkout dates mean nothing
.PHONY: cases
cases:
	mkdir -p build/model
	sha256sum $(case_inputs) > $(case_stamp).new
	if cmp -s $(case_stamp).new $(case_stamp); then \
	  echo "tests/cases match their inputs"; \
	else \
	  PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/gen_cases.py && mv $(case_stamp).new $(case_stamp); \
	fi
