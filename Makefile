# Top-level targets of the idd_slice block.

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
CONFIG := signoff/idd_slice.toml

.PHONY: all ci test model-test cases units bench function early-check signoff clean

all: ci

# CI: everything that runs on every landing
ci: model-test units function place early check-floorplan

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

# SIGN-OFF FUNCTION GROUP (lock, design, bench, mutants)
function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function

# FULL SIGN-OFF (outside CI)
signoff: finish
	signoff run $(CONFIG) -j $(JOBS)

include flow/flow.mk

clean:
	rm -rf build/*
