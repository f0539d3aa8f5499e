# Zurna-OFE build

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/zurna_ofe.toml
# cores of the whole sign-off run; add --record to write runs/signoff.csv
# The rtl check's search stops at 30 minutes of wall clock: at 10 cores with
# other work beside it that ran out (r19, r20), at 15 cores on an otherwise
# idle machine it passed (r21). Run it alone on the machine.
SIGNOFF_FLAGS ?= -j 15

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all vectors vectors-check unit bench ci-function early loops check-loops-bad ci ci-flow ci-serial clean \
  loops-final clock-report-final scan-shift-final signoff

all: flow-place

# reference model vectors
vectors:
	$(PYTHON) model/gen_cases.py --out tests/cases

# committed cases must equal what the model writes now
# tests/cases/clock_balance holds a flow report, not model vectors.
vectors-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -x clock_balance build/cases tests/cases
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

# The loop check must fail when a named loop has no register-to-itself path,
# and when a loop misses a single cycle (here a 100 ps core clock).
check-loops-bad: build/flow/3_place.odb flow/scripts/loop_report.tcl
	@if $(LOOP_ENV) LOOP_DB=build/flow/3_place.odb LOOP_REPORT=build/flow/reports/loops_bad.txt \
	  LOOP_GROUPS='loop_a_missing {^u_resamp/no_such_register\[} loop_b_guard {^u_guard/sum_[iq]\\?\[}' \
	  LOOP_CLK_PERIOD=100 \
	  openroad -exit -no_splash -threads 8 flow/scripts/loop_report.tcl > build/flow/reports/loops_bad.log 2>&1; then \
	  echo "check-loops-bad: the check passed a missing loop and a slow one"; exit 1; \
	elif grep -q "FAIL loop_a_missing has no register-to-itself path" build/flow/reports/loops_bad.log \
	  && grep -q "FAIL loop_b_guard is not a single cycle" build/flow/reports/loops_bad.log; then \
	  echo "check-loops-bad: the check rejected the missing loop and the slow one as expected"; \
	else \
	  echo "check-loops-bad: the check failed for another reason"; cat build/flow/reports/loops_bad.log; exit 1; \
	fi

# continuous integration, through global placement
# .ci/run calls it with two jobs: ci-function, the longest part, takes one,
# and the other works through the rest in order in a sub-make of one job,
# since several of those steps share a build folder (the scan shift and its
# bad input, the reset test and its bad input).
ci: ci-function ci-flow
	@echo "ci: done"

ci-flow:
	$(MAKE) -j 1 ci-serial

# The SLVT share is taken on the placed cells here, as the flow ends there;
# it runs in a sub-make, because a prerequisite list does not see a
# target-specific SLVT_DB and would ask for the final database.
ci-serial: vectors-check unit reset-x reset-x-bad flow-place early loops check-floorplan-bad check-loops-bad \
  scan-shift scan-shift-bad check-utilization check-utilization-bad
	$(MAKE) check-slvt check-slvt-bad SLVT_DB=build/flow/3_place.odb
	$(MAKE) check-clock-balance-bad CLOCK_BALANCE_REPORT=tests/cases/clock_balance/r16_4_cts_clocks.txt

# Own checks on the final database, with the extracted parasitics of the
# views stage
FINAL_RESULTS := build/flow/results

loops-final: $(FINAL_RESULTS)/zurna_ofe_slow.lib flow/scripts/loop_report.tcl
	$(LOOP_ENV) LOOP_DB=$(FINAL_RESULTS)/6_final.odb LOOP_SPEF=$(FINAL_RESULTS)/6_final_slow.spef \
	  LOOP_REPORT=build/flow/reports/6_final_loops.txt openroad -exit -no_splash -threads 8 flow/scripts/loop_report.tcl

clock-report-final: $(FINAL_RESULTS)/zurna_ofe_slow.lib $(FINAL_RESULTS)/zurna_ofe_fast.lib flow/scripts/clock_report.tcl
	$(FLOW_ENV) CLOCK_DB=$(FINAL_RESULTS)/6_final.odb CLOCK_PARASITICS=spef $(FLOW_OPENROAD) \
	  -log build/flow/logs/6_final_clocks.log flow/scripts/clock_report.tcl

# Scan shift through every chain of the final netlist
scan-shift-final: $(FINAL_RESULTS)/6_final.odb
	$(MAKE) scan-shift SCAN_DB=$(FINAL_RESULTS)/6_final.odb SCAN_BUILD=build/flow/scan_final

# The whole sign-off, from a clean checkout: the flow to GDS and the views,
# the own checks on the final database, then every check of the sign-off
# command in both modes at both corners
signoff: flow-final clock-report-final loops-final scan-shift-final
	$(MAKE) check-clock-balance CLOCK_BALANCE_REPORT=build/flow/reports/6_final_clocks.txt
	$(MAKE) hold-buffer-report HB_DB=build/flow/results/6_final.odb
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full

clean:
	rm -rf build/flow build/signoff

include flow/Makefile.flow
include flow/Makefile.scan
include flow/Makefile.backend
include flow/Makefile.checks
include flow/Makefile.handoff
