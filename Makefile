# Salina-RB build and checks

SHELL := /bin/bash
CONFIG := signoff/salina_rb.toml
JOBS ?= 8

.PHONY: all test ci bench mutants early fourstate row floorplan-check signoff clean

all: place

include flow/flow.mk

# Run the checks of a landing
test ci: bench early fourstate row floorplan-check

# Check the lock, the design description and the testbench
bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/bench

# Judge the constraints on the placed database
early: build/flow/stitch.odb
	signoff run $(CONFIG) -j $(JOBS) --early build/flow/stitch.odb

# Check that no control output is unknown after reset
fourstate:
	tests/fourstate/run.sh

# Simulate four abutted instances
row:
	tests/row/run.sh

# Hold the placed design to the floorplan and scan targets
floorplan-check: build/flow/stitch.odb
	scripts/check_floorplan build/flow/stitch.odb

# Run the whole sign-off
signoff:
	signoff run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/flow build/signoff build/tests
