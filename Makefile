SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
# Extra flags of the full sign-off run: SIGNOFF_FLAGS=--release applies the
# release bars. The sign-off command refuses --record with --release, so the
# record (runs/signoff.csv) is written by a sign-off run of its own.
SIGNOFF_FLAGS ?=
CONFIG := signoff/idd_slice.toml

.PHONY: all ci ci-function ci-layout test model-test cases units bench fourstate formal function signoff signoff-checks signoff-command own-checks scan-shift check-final latency clean

all: ci

# CONTINUOUS INTEGRATION
# The simulation checks and the flow through placement share no file, so they
# run side by side, each in its own order. Output is kept per group.
ci:
	$(MAKE) -j2 --output-sync=target ci-function ci-layout

ci-function:
	$(MAKE) -j1 model-test units fourstate formal function

ci-layout:
	$(MAKE) -j1 place early check-floorplan check-modes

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

# PROOF THAT THE PACKER-START MUTANT IS EQUIVALENT
formal:
	bash tests/formal/run.sh
	bash tests/formal/run.sh --selftest

# FOUR-STATE RESET CHECK
fourstate:
	bash tests/fourstate/run.sh
	bash tests/fourstate/run.sh --selftest

# SIGN-OFF FUNCTION GROUP (lock, design, bench, coverage, mutants)
function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# FULL SIGN-OFF (outside CI)
# The sign-off command judges the layout, and the project's own checks cover
# what it does not measure. The sub-make's -k runs every check even when an
# earlier one fails. Its line must hold nothing but $(MAKE), because make runs
# such a line under -n and passes the dry run on to it.
signoff: views
	$(MAKE) -k signoff-checks

# The own checks wait for the sign-off command, also under -j.
signoff-checks: signoff-command .WAIT own-checks

signoff-command:
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS)

# PROJECT'S OWN CHECKS ON THE FINAL LAYOUT
own-checks: scan-shift fourstate check-final check-modes-final latency views-check

scan-shift:
	bash tests/scan/run.sh
	bash tests/scan/run.sh --selftest

check-final:
	cd $(FLOW_ROOT) && FLOW_RESULTS=$(FLOW_RESULTS) FLOW_CONFIG=flow/config.mk \
	  PLACED_ODB=$(FLOW_RESULTS)/6_final.odb \
	  openroad -no_init -exit -threads 8 flow/check_floorplan.tcl

# Every register has a clock and every endpoint a constraint, in each mode. The
# self-test holds scan_en at 1 in the shift mode, which must leave registers
# behind the clock gates without a clock.
check_modes = cd $(FLOW_ROOT) && FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(1) CHECK_CLOCK_TREE=$(2) $(3) \
  openroad -no_init -exit -threads 8 flow/check_modes.tcl

.PHONY: check-modes check-modes-final
check-modes: place
	$(call check_modes,$(FLOW_RESULTS)/3_place.odb,0,CHECK_MODE=func)
	$(call check_modes,$(FLOW_RESULTS)/3_place.odb,0,CHECK_MODE=shift)
	$(call check_modes,$(FLOW_RESULTS)/3_place.odb,0,CHECK_MODE=shift CHECK_SELFTEST=1)

check-modes-final:
	$(call check_modes,$(FLOW_RESULTS)/6_final.odb,1,CHECK_MODE=func)
	$(call check_modes,$(FLOW_RESULTS)/6_final.odb,1,CHECK_MODE=shift)
	$(call check_modes,$(FLOW_RESULTS)/6_final.odb,1,CHECK_MODE=shift CHECK_SELFTEST=1)

# The workload run holds five codewords back to back at full rate, each within
# the latency bound, and the other bench runs come with it.
latency:
	bash tb/run_bench.sh

# INTEGRATION NOTES' TABLES (after make signoff)
# Rewrites the generated tables of doc/integration.rst from one build folder:
# its sign-off report, views, views' check and scan chains, and an OpenSTA
# reading of its views at SS and FF (doc/figures). Name the run and its commit:
#   make notes NOTES_RUN=release-1.0 [NOTES_BUILD=DIR] [NOTES_COMMIT=SHA]
NOTES_BUILD ?= build
NOTES_RUN ?=
NOTES_COMMIT ?= $(shell git rev-parse --short HEAD)
.PHONY: notes notes-figures-slow notes-figures-fast

notes-figures-slow notes-figures-fast: notes-figures-%:
	mkdir -p $(NOTES_BUILD)/notes
	VIEWS=$(NOTES_BUILD)/views CORNER=$* FLOW_HOME=$(FLOW_HOME) OUT=$(NOTES_BUILD)/notes/ports_$*.tsv \
	  sta -no_init -no_splash -exit doc/figures/port_figures.tcl > $(NOTES_BUILD)/notes/ports_$*.log 2>&1
	grep -q "PORT FIGURES DONE" $(NOTES_BUILD)/notes/ports_$*.log

notes: notes-figures-slow notes-figures-fast
	$(PYTHON) doc/figures/notes_tables.py --build $(NOTES_BUILD) --run "$(NOTES_RUN)" --commit $(NOTES_COMMIT)

include flow/flow.mk
include flow/backend_targets.mk

clean:
	rm -rf build/*
