# Purcell-EDP

PYTHON_EXE ?= python3

.PHONY: ci cases model-test bench

# Landing checks, as CI runs them
ci:
	bash tests/ci.sh

# Reference model and the cases that the testbench reads
cases:
	python3 tests/generate_cases.py

model-test:
	python3 -m pytest -q tests/test_model.py

# Sign-off's function checks on the RTL
bench:
	signoff run signoff/purcell_edp.toml --only lock,design,bench --out build/signoff/bench

include flow/flow.mk
include flow/handoff.mk

# Release 1.4: the functional ECO on the released layout, in a patched copy of the sources
include eco/source.mk
include eco/layout.mk
include eco/signoff.mk

# Global placement alone, for CI
.PHONY: place-gp
place-gp:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
