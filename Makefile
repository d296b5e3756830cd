# Salina-RB build and checks

SHELL := /bin/bash
CONFIG := signoff/salina_rb6.toml
JOBS ?= 8

# Results of the flow, the views and the checks. BUILD=DIR moves them all to DIR.
BUILD ?= build
FLOW_BUILD ?= $(BUILD)/flow
VIEWS_BUILD ?= $(BUILD)/views
PAIR_BUILD ?= $(BUILD)/pair
TESTS_BUILD ?= $(BUILD)/tests
export TESTS_BUILD

.PHONY: all test ci bench early fourstate fourstate-bad fourstate-netlists scan-flush scan-flush-bad row \
    floorplan-check floorplan-check-bad bad-inputs signoff clean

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
test ci: early floorplan-check bench fourstate fourstate-bad row

# Chain the checks beside the flow in a test run. Make commits to the next ready job that it finds and waits for a
# free slot, so a second ready check would take the slot of the next flow stage.
ifneq ($(filter test ci,$(MAKECMDGOALS)),)
fourstate: | bench
fourstate-bad: | fourstate
row: | fourstate-bad
floorplan-check: | early
endif

# Check the lock, the design description, the testbench, its coverage and the mutants it catches
bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

# Placed database that CI judges. The scan chains are stitched in the next stage, so their pins are still undriven
# here, which an early run allows.
PLACED_DB ?= $(FLOW_BUILD)/place.odb

# Judge the constraints on the placed database
early: $(PLACED_DB)
	signoff run $(CONFIG) -j $(JOBS) --early $(PLACED_DB) --out $(BUILD)/signoff/early

# Check that no control output is unknown after reset, on the RTL or on NETLIST
fourstate:
	tests/fourstate/run.sh $(NETLIST)

# Show that the four-state run fails on an unreset design and on stimulus that lands on a clock edge, each for
# its own reason and not for a failed compile or a time-out
FOURSTATE_BAD := $(BUILD)/fourstate_bad
fourstate-bad: $(FLOW_BUILD)/synth.v
	@mkdir -p $(FOURSTATE_BAD)
	tests/cases/fourstate_unreset.py $(FLOW_BUILD)/synth.v $(FOURSTATE_BAD)/unreset.v
	@echo "four-state run on $(FOURSTATE_BAD)/unreset.v, log in $(FOURSTATE_BAD)/unreset.log"
	@if BUILD_DIR=$(FOURSTATE_BAD)/unreset tests/fourstate/run.sh $(FOURSTATE_BAD)/unreset.v \
	    > $(FOURSTATE_BAD)/unreset.log 2>&1; then \
	    echo "FAIL: the four-state run passed an unreset netlist"; exit 1; fi
	@grep -m 1 '^MISMATCH .*: req_valid = [01]*x' $(FOURSTATE_BAD)/unreset.log || \
	    { echo "FAIL: the four-state run failed the unreset netlist without an unknown req_valid"; exit 1; }
	@grep -h '^FAIL' $(FOURSTATE_BAD)/unreset.log | tail -n 1
	tests/cases/fourstate_edge_stimulus.py tests/fourstate/salina_rb6_x_tb.sv $(FOURSTATE_BAD)/edge_tb.sv
	@echo "four-state run with $(FOURSTATE_BAD)/edge_tb.sv, log in $(FOURSTATE_BAD)/edge.log"
	@if TESTBENCH=$(FOURSTATE_BAD)/edge_tb.sv BUILD_DIR=$(FOURSTATE_BAD)/edge tests/fourstate/run.sh \
	    > $(FOURSTATE_BAD)/edge.log 2>&1; then \
	    echo "FAIL: the four-state run passed stimulus at a clock edge"; exit 1; fi
	@grep -m 1 '^MISMATCH .*an input changed at a rising clock edge' $(FOURSTATE_BAD)/edge.log || \
	    { echo "FAIL: the four-state run failed the edge stimulus without finding the input change"; exit 1; }
	@grep -h '^FAIL' $(FOURSTATE_BAD)/edge.log | tail -n 1
	@rm -f $(FOURSTATE_BAD)/unreset.v
	@echo "the four-state run rejected both bad inputs"

# Check the synthesis and final netlists after reset
fourstate-netlists: $(FLOW_BUILD)/final.odb
	tests/fourstate/run.sh $(FLOW_BUILD)/synth.v
	tests/fourstate/run.sh $(FLOW_BUILD)/final.v

# Shift a pseudo-random pattern through every scan chain of the final netlist
scan-flush: $(FLOW_BUILD)/final.odb
	tests/scan/run.sh $(FLOW_BUILD)/final.v

# Show the scan flush failing on chain 3 of the final netlist with two neighbours' scan inputs swapped, with one
# scan input tied low, and with one scan enable tied low. The swap leaves a chain one flop short that still shifts
# the pattern, so only the trace finds it, against the flow's chain report.
SCAN_BAD := $(BUILD)/scan_bad
scan-flush-bad:
	@mkdir -p $(SCAN_BAD)
	@for mode in swap tie enable; do \
	    tests/cases/scan_break.py $(FLOW_BUILD)/final.v $(SCAN_BAD)/$$mode.v --mode $$mode --chain 3 || exit 1; \
	    echo "scan flush on $(SCAN_BAD)/$$mode.v, log in $(SCAN_BAD)/$$mode.log"; \
	    if SCAN_REPORT=$(FLOW_BUILD)/scan_chains.txt BUILD_DIR=$(SCAN_BAD)/$$mode tests/scan/run.sh $(SCAN_BAD)/$$mode.v \
	        > $(SCAN_BAD)/$$mode.log 2>&1; then \
	        echo "FAIL: the scan flush passed chain 3 with its $$mode fault"; exit 1; fi; \
	    grep -h '^SCAN FLUSH FAIL' $(SCAN_BAD)/$$mode.log; \
	done
	@grep -h 'trace: ERROR chain 3: [0-9]* flops in the netlist' $(SCAN_BAD)/swap.log || \
	    { echo "FAIL: the scan flush failed the swap without a length error on chain 3"; exit 1; }
	@grep -h 'trace: ERROR chain 3: broken after' $(SCAN_BAD)/tie.log || \
	    { echo "FAIL: the scan flush failed the tied scan input without a break in chain 3"; exit 1; }
	@grep -h '^CHAIN 3 FAIL' $(SCAN_BAD)/enable.log || \
	    { echo "FAIL: the scan flush failed the tied scan enable without a flush failure of chain 3"; exit 1; }
	@rm -f $(SCAN_BAD)/swap.v $(SCAN_BAD)/tie.v $(SCAN_BAD)/enable.v
	@echo "the scan flush rejected all three broken chains"

# Simulate four abutted instances
row:
	tests/row/run.sh

# Hold the placed design to the floorplan and scan targets
floorplan-check: $(PLACED_DB)
	scripts/check_floorplan $(PLACED_DB)

# Show the floorplan check failing on the placed database with one geometry SRAM turned by 90 degrees. The check
# reads the floorplan figures and the scan configuration beside the database, so they are copied with it.
FLOORPLAN_BAD := $(BUILD)/floorplan_bad
floorplan-check-bad:
	@mkdir -p $(FLOORPLAN_BAD)
	cp $(FLOW_BUILD)/floorplan.json $(FLOW_BUILD)/scan_config.txt $(FLOORPLAN_BAD)/
	set -o pipefail; env CASE_DB=$(PLACED_DB) CASE_OUT=$(FLOORPLAN_BAD)/placed.odb \
	    openroad -no_init -no_splash -exit -threads 1 tests/cases/floorplan_turned_sram.tcl | grep '^case:'
	@if scripts/check_floorplan $(FLOORPLAN_BAD)/placed.odb > $(FLOORPLAN_BAD)/check.log 2>&1; then \
	    echo "FAIL: the floorplan check passed a geometry SRAM turned by 90 degrees"; exit 1; fi
	@grep -E '^FAIL .* orientation R90 is not turned by 90 degrees' $(FLOORPLAN_BAD)/check.log || \
	    { echo "FAIL: the floorplan check failed without naming the turned SRAM"; exit 1; }
	@grep -E '^[0-9]+ checks, [0-9]+ passed, [0-9]+ failed' $(FLOORPLAN_BAD)/check.log
	@rm -f $(FLOORPLAN_BAD)/placed.odb
	@echo "the floorplan check rejected the turned SRAM"

# Files that each bad input reads from the flow and the views
BAD_INPUTS := fourstate-bad formal-bad checks-bad-inputs floorplan-check-bad liberty-check-bad scan-flush-bad \
    pair-check-bad view-budgets-bad row-timing-bad seam-check-bad
BAD_NEEDS_fourstate-bad = $(FLOW_BUILD)/synth.v
BAD_NEEDS_checks-bad-inputs = $(FLOW_BUILD)/stitch.odb $(CHECK_DB) $(basename $(CHECK_DB)).spef
BAD_NEEDS_floorplan-check-bad = $(PLACED_DB) $(FLOW_BUILD)/floorplan.json $(FLOW_BUILD)/scan_config.txt
BAD_NEEDS_scan-flush-bad = $(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt
BAD_NEEDS_pair-check-bad = $(VIEWS_BUILD)/$(TOP).v $(foreach corner,slow fast,$(VIEWS_BUILD)/$(TOP)_$(corner).lib \
    $(VIEWS_BUILD)/$(TOP)_$(corner).func.sdc $(VIEWS_BUILD)/$(TOP)_$(corner).spef \
    $(foreach part,model.lib plain.tsv outputs.tsv conditions,$(VIEWS_WORK)/$(TOP)_$(corner).$(part)))
BAD_NEEDS_view-budgets-bad = $(FINAL_ODB) $(VIEWS_WORK)/parasitics.txt $(VIEWS_BUILD)/$(TOP)_slow.func.sdc \
    $(VIEWS_BUILD)/$(TOP)_slow.spef
BAD_NEEDS_row-timing-bad = $(VIEWS_BUILD)/$(TOP).v $(VIEWS_BUILD)/$(TOP).lef $(VIEWS_BUILD)/$(TOP)_slow.lib \
    $(VIEWS_BUILD)/$(TOP)_slow_early.lib $(VIEWS_BUILD)/$(TOP)_slow.func.sdc
BAD_NEEDS_seam-check-bad = $(SEAM_GDS) $(SEAM_PIN_ORDER) $(SEAM_LEF)

# The flow's results and the views are read as they lie, never rebuilt, so that a routed build of another commit
# can be named in FLOW_BUILD and VIEWS_BUILD.
BAD_KEEP = $(addprefix -o ,$(FLOW_BUILD)/synth.v $(PLACED_DB) $(FINAL_ODB) $(VIEWS_WORK)/database.txt $(VIEW_FILES))

# Run one bad input unless a file that it reads is missing, and note a failure.
# Arguments: target.
define run_bad_input
	missing=""; \
	for file in $(BAD_NEEDS_$(1)); do [ -e $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	    echo "[bad-inputs] $(1): cannot run, missing$$missing"; \
	    failed="$$failed $(1)"; \
	else \
	    echo "[bad-inputs] $(1): running"; \
	    $(MAKE) --no-print-directory $(BAD_KEEP) $(1) || failed="$$failed $(1)"; \
	fi; \

endef

# Run every own check on the inputs that it must reject, each even when another fails, and fail if any check
# passed a bad input or could not run
bad-inputs:
	@+failed=""; \
	$(foreach target,$(BAD_INPUTS),$(call run_bad_input,$(target))) \
	if [ -n "$$failed" ]; then echo "[bad-inputs] failed:$$failed"; exit 1; fi; \
	echo "[bad-inputs] every own check rejected its bad inputs"

# Build every result from the RTL to the hand-off views and sign it off. Once the GDS is written, the whole
# sign-off run with --record starts in the background, while the views are written and the project's own checks run
# on the database and the views. The floorplan check judges the stitched database here, which CI stops short of.
# Every check runs even when another one fails, and the target fails if any did. The sign-off run has a recipe line
# of its own without a sub-make, so that make -n only prints it.
SIGNOFF_JOBS ?= 6

signoff: gds
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/signoff_run.status $(BUILD)/own_checks.failed
	@echo "[signoff] whole run of $(CONFIG) with --record, log in $(BUILD)/signoff_run.log"
	@( signoff run $(CONFIG) -j $(SIGNOFF_JOBS) -D flow_build=$(FLOW_BUILD) --out $(BUILD)/signoff/$(TOP) --record \
	    > $(BUILD)/signoff_run.log 2>&1; echo $$? > $(BUILD)/signoff_run.status ) &
	@failed=""; \
	echo "[signoff] hand-off views in $(VIEWS_BUILD), log in $(BUILD)/views.log"; \
	if ! $(MAKE) --no-print-directory views > $(BUILD)/views.log 2>&1; then \
	    tail -n 30 $(BUILD)/views.log; failed="views"; \
	fi; \
	for check in $(OWN_CHECKS); do \
	    echo "[signoff] own check $$check"; \
	    $(MAKE) --no-print-directory PLACED_DB=$(FLOW_BUILD)/stitch.odb $$check || failed="$$failed $$check"; \
	done; \
	echo "$$failed" > $(BUILD)/own_checks.failed
	@while [ ! -f $(BUILD)/signoff_run.status ]; do sleep 20; done; \
	tail -n 40 $(BUILD)/signoff_run.log; \
	failed=$$(cat $(BUILD)/own_checks.failed); \
	[ "$$(cat $(BUILD)/signoff_run.status)" = 0 ] || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "[signoff] failed:$$failed"; exit 1; fi; \
	echo "[signoff] the sign-off run and every own check passed"

clean:
	rm -rf $(FLOW_BUILD) $(BUILD)/signoff $(TESTS_BUILD)
