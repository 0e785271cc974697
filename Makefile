SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
CONFIG := signoff/idd_slice.toml

.PHONY: all ci test model-test cases units bench fourstate function signoff clean

all: ci

# CONTINUOUS INTEGRATION
ci: model-test units fourstate function place early check-floorplan

test: ci

# REFERENCE MODEL
model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) model/gen_cases.py

# UNIT AND TOP-LEVEL BENCHES
units:
	bash tb/unit/run_all.sh

bench:
	bash tb/run_bench.sh

# FOUR-STATE RESET CHECK
fourstate:
	bash tests/fourstate/run.sh
	bash tests/fourstate/run.sh --selftest

# SIGN-OFF FUNCTION GROUP (lock, design, bench, coverage, mutants)
function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# FULL SIGN-OFF (outside CI)
signoff: finish
	signoff run $(CONFIG) -j $(JOBS)

include flow/flow.mk
include flow/backend_targets.mk

clean:
	rm -rf build/*
