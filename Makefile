# Zurna-OFE build

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/zurna_ofe.toml

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all vectors vectors-check unit bench ci-function early loops check-loops-bad ci clean

all: flow-place

# reference model vectors
vectors:
	$(PYTHON) model/gen_cases.py --out tests/cases

# committed cases must equal what the model writes now
vectors-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r build/cases tests/cases
	@echo "vectors-check: tests/cases matches the model"

# unit tests of each block
unit:
	@set -e; for script in tests/unit/*/run.sh; do echo "== $$script"; bash $$script; done

# testbench, design and lock checks of the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

early: build/flow/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_place.odb --out build/signoff/early

# register-to-itself paths of the placed design
LOOP_ENV = FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_BUILD=build/flow

loops: build/flow/3_place.odb flow/scripts/loop_report.tcl
	$(LOOP_ENV) LOOP_DB=build/flow/3_place.odb LOOP_REPORT=build/flow/reports/3_place_loops.txt \
	  openroad -exit -no_splash -threads 8 flow/scripts/loop_report.tcl

# The loop check must fail when a named loop has no register-to-itself path.
check-loops-bad: build/flow/3_place.odb flow/scripts/loop_report.tcl
	@if $(LOOP_ENV) LOOP_DB=build/flow/3_place.odb LOOP_REPORT=build/flow/reports/loops_bad.txt \
	  LOOP_GROUPS='loop_a_missing {^u_resamp/no_such_register\[}' \
	  openroad -exit -no_splash -threads 8 flow/scripts/loop_report.tcl > build/flow/reports/loops_bad.log 2>&1; then \
	  echo "check-loops-bad: the check passed a missing loop"; exit 1; \
	elif grep -q "FAIL loop_a_missing has no register-to-itself path" build/flow/reports/loops_bad.log; then \
	  echo "check-loops-bad: the check rejected the missing loop as expected"; \
	else \
	  echo "check-loops-bad: the check failed for another reason"; cat build/flow/reports/loops_bad.log; exit 1; \
	fi

# continuous integration, through global placement
ci: vectors-check unit reset-x reset-x-bad ci-function flow-place early loops check-floorplan-bad check-loops-bad
	@echo "ci: done"

clean:
	rm -rf build/flow build/signoff

include flow/Makefile.flow
include flow/Makefile.scan
include flow/Makefile.backend
