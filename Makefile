# epazote-mxu build

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := mxu_quadrant mxu_stager mxu
SIGNOFF ?= signoff
CORES ?= 4

-include flow/flow.mk
include tests/fourstate/fourstate.mk
include tests/scan/scan.mk
include scripts/reports.mk
include flow/handoff.mk

.PHONY: help bench mutants model early ci check-floorplan signoff

help:
	@echo "make bench            RTL testbench through signoff (lock, design, bench)"
	@echo "make mutants          bench, coverage and mutants"
	@echo "make model            protocol models (Murphi, outside CI)"
	@echo "make fourstate        four-state reset simulation (Icarus)"
	@echo "make place-LEVEL      flow to placement for one level"
	@echo "make early            signoff --early on every level"
	@echo "make check-floorplan  floorplan and scan targets on the placed levels"
	@echo "make ci               everything CI runs"
	@echo "make ci-flow          the flow part of CI: placement, views, early sign-off, floorplan check"
	@echo "make cts-LEVEL        clock tree, scan stitching and timing repair for one level"
	@echo "make route-LEVEL      global and detailed routing for one level"
	@echo "make final-LEVEL      final database, netlist, parasitics and GDS for one level"
	@echo "make views-LEVEL      a partition's LEF and timing views (one corner a session)"
	@echo "make pin-access-cases the pin access check on a bad abstract, which must fail"
	@echo "make signoff-LEVEL    signoff run in full on one routed level"
	@echo "make scan-shift       scan shift simulation through every chain of every level"
	@echo "make flat-timing      flat timing across the levels, both modes, SS and FF"
	@echo "make clock-table      clock insertion and skew against the budgets (CLOCK_TABLE=FILE)"
	@echo "make level-reports    hold buffer area, SLVT share, utilization and channels"
	@echo "make handoff          the top's views for chip integration in build/handoff"
	@echo "make handoff-cases    the hand-off checks on their bad cases, which must fail"
	@echo "make signoff          every level to GDS, signoff runs and the project's own scripts"

# Function checks on the RTL
bench:
	$(SIGNOFF) run signoff/mxu.toml --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/mxu.toml --only lock,design,bench,coverage,mutants -j $(CORES) --out build/signoff/mutants

# Protocol models
model:
	$(MAKE) -C model/murphi

# Everything CI runs, the function checks beside the flow
ci:
	$(MAKE) fourstate
	$(MAKE) -j2 mutants ci-flow CORES=3 FLOW_CORES=4
	@echo "ci: 3 passed, 0 failed"

# Sign-off of the whole design
# Builds every level to GDS, runs the command on each (partitions first, since the top reads
# their runs), then the project's own scripts. Every goal runs, and the failed ones are listed.
# The partitions' runs go on while the top is built, on SIGNOFF_SIDE_CORES jobs each, and the
# project's scripts while the top's run goes on: one after the other, the whole took longer
# than a working session allows. The check of the top's M4.W.3 markers reads the top's run.
SIGNOFF_PARTITION_GOALS ?= signoff-mxu_quadrant signoff-mxu_stager
SIGNOFF_GOALS ?= scan-shift scan-cases pin-access-cases \
	flat-timing clock-table level-reports reports-cases handoff handoff-cases
SIGNOFF_SIDE_CORES ?= 4

signoff: CLOCK_TABLE = doc/clock_table.rst
signoff:
	$(MAKE) -j2 --no-print-directory final-mxu_quadrant final-mxu_stager
	@failed=""; \
	$(MAKE) --no-print-directory final-mxu >build/signoff-final-mxu.log 2>&1 & top=$$!; \
	for goal in $(SIGNOFF_PARTITION_GOALS); do \
		echo "signoff: $$goal"; \
		$(MAKE) --no-print-directory SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) $$goal || failed="$$failed $$goal"; \
	done; \
	wait $$top || failed="$$failed final-mxu"; \
	echo "signoff: final-mxu"; cat build/signoff-final-mxu.log; \
	$(MAKE) --no-print-directory signoff-mxu >build/signoff-mxu.log 2>&1 & top=$$!; \
	for goal in $(SIGNOFF_GOALS); do \
		echo "signoff: $$goal"; \
		$(MAKE) --no-print-directory CLOCK_TABLE=$(CLOCK_TABLE) $$goal || failed="$$failed $$goal"; \
	done; \
	wait $$top || failed="$$failed signoff-mxu"; \
	echo "signoff: signoff-mxu"; cat build/signoff-mxu.log; \
	for goal in bank-markers bank-markers-cases; do \
		echo "signoff: $$goal"; \
		$(MAKE) --no-print-directory $$goal || failed="$$failed $$goal"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every goal passed"
