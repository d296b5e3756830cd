# Salina-RB build and checks

SHELL := /bin/bash
CONFIG := signoff/salina_rb.toml
JOBS ?= 8

.PHONY: all test ci bench mutants early fourstate fourstate-bad fourstate-netlists scan-flush row floorplan-check signoff clean

OWN_CHECKS := floorplan-check clock-tree utilization idle-power scan-flush fourstate-netlists pair-check view-budgets \
    row-timing seam-check

all: gds views

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include tests/formal/formal.mk
include tests/row_timing/row.mk
include tests/seam/seam.mk

# Run the checks of a landing. The bench and the simulations need no placed database, so a second make job
# (make -j2) runs them beside the flow.
test ci: bench early fourstate fourstate-bad row floorplan-check

# Check the lock, the design description, the testbench, its coverage and the mutants it catches
bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# Placed database that CI judges. The scan chains are stitched in the next stage, so their pins are still undriven
# here, which an early run allows.
PLACED_DB ?= $(FLOW_BUILD)/place.odb

# Judge the constraints on the placed database
early: $(PLACED_DB)
	signoff run $(CONFIG) -j $(JOBS) --early $(PLACED_DB)

# Check that no control output is unknown after reset, on the RTL or on NETLIST
fourstate:
	tests/fourstate/run.sh $(NETLIST)

# Show that the four-state run fails on an unreset design and on stimulus that lands on a clock edge
fourstate-bad: $(FLOW_BUILD)/synth.v
	@mkdir -p build/fourstate_bad
	tests/cases/fourstate_unreset.py $(FLOW_BUILD)/synth.v build/fourstate_bad/unreset.v
	@if tests/fourstate/run.sh build/fourstate_bad/unreset.v > build/fourstate_bad/unreset.log 2>&1; then \
	    echo "FAIL: the four-state run passed an unreset netlist"; exit 1; fi
	@grep -h '^FAIL' build/fourstate_bad/unreset.log | tail -n 1
	tests/cases/fourstate_edge_stimulus.py tests/fourstate/salina_rb_x_tb.sv build/fourstate_bad/edge_tb.sv
	@if TESTBENCH=build/fourstate_bad/edge_tb.sv tests/fourstate/run.sh > build/fourstate_bad/edge.log 2>&1; then \
	    echo "FAIL: the four-state run passed stimulus at a clock edge"; exit 1; fi
	@grep -h '^FAIL' build/fourstate_bad/edge.log | tail -n 1
	@echo "the four-state run rejected both bad inputs"

# Check the synthesis and final netlists after reset
fourstate-netlists: $(FLOW_BUILD)/final.odb
	tests/fourstate/run.sh $(FLOW_BUILD)/synth.v
	tests/fourstate/run.sh $(FLOW_BUILD)/final.v

# Shift a pseudo-random pattern through every scan chain of the final netlist
scan-flush: $(FLOW_BUILD)/final.odb
	tests/scan/run.sh $(FLOW_BUILD)/final.v

# Simulate four abutted instances
row:
	tests/row/run.sh

# Hold the placed design to the floorplan and scan targets
floorplan-check: $(PLACED_DB)
	scripts/check_floorplan $(PLACED_DB)

# Build every result from the RTL to the hand-off views, run the whole sign-off and record its figures, and run the
# project's own checks on the same database while sign-off runs. Every check runs even when another one fails, and
# the target fails if any did.
signoff: gds views
	@mkdir -p build
	@failed=""; \
	signoff run $(CONFIG) -j $(JOBS) -D flow_build=$(FLOW_BUILD) --record > build/signoff_run.log 2>&1 & \
	signoff_pid=$$!; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	tail -n 40 build/signoff_run.log; \
	if [ -n "$$failed" ]; then echo "[signoff] failed:$$failed"; exit 1; fi; \
	echo "[signoff] sign-off run and own checks passed"

clean:
	rm -rf build/flow build/signoff build/tests
