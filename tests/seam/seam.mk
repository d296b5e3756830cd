# Abutment seam check

SEAM_GDS ?= $(FLOW_BUILD)/final.gds
SEAM_PIN_ORDER ?= $(dir $(SEAM_GDS))share_pin_order.csv
SEAM_LEF ?= $(VIEWS_BUILD)/$(TOP).lef
SEAM_BUILD ?= $(BUILD)/seam
SEAM_THREADS ?= 4
SEAM_DECKS ?= main,maximal
SEAM_PYTHON ?= $(or $(PYTHON_EXE),python3)
SEAM_CHECK = $(SEAM_PYTHON) tests/seam/seam_check.py --pin-order $(SEAM_PIN_ORDER) --lef $(SEAM_LEF) \
    --threads $(SEAM_THREADS)

.PHONY: seam-check seam-check-bad

# Run the kit's DRC decks and trace the shapes where two abutted instances meet
seam-check:
	$(SEAM_CHECK) $(SEAM_GDS) --decks $(SEAM_DECKS) --out $(SEAM_BUILD)/check

# Show the seam check failing on an east neighbour 0.1 um too far east, and on a Metal3 bar across two share pins.
# The main deck finds the gap, so the extra rules are left out to save six minutes a case.
seam-check-bad:
	@mkdir -p $(SEAM_BUILD)/bad
	@echo "seam check with the east instance moved 0.1 um east"
	@if $(SEAM_CHECK) $(SEAM_GDS) --decks main --offset 0.1,0 --out $(SEAM_BUILD)/bad/gap > $(SEAM_BUILD)/bad/gap.log 2>&1; then \
	    echo "FAIL: the seam check passed a 0.1 um gap between the instances"; exit 1; fi
	@grep -F 'M3.b ' $(SEAM_BUILD)/bad/gap.log || \
	    { echo "FAIL: the seam check found no Metal3 spacing marker (M3.b) at the gap"; exit 1; }
	@grep -F '[seam] FAIL' $(SEAM_BUILD)/bad/gap.log
	@grep -qF 'DRC markers of the main deck in the seam zone' $(SEAM_BUILD)/bad/gap.log || \
	    { echo "FAIL: the seam check failed the gap without DRC markers at the seam"; exit 1; }
	@echo "seam check with a Metal3 bar across the east pins of slots 0 and 1"
	$(SEAM_PYTHON) tests/cases/seam_foreign_shape.py $(SEAM_GDS) $(SEAM_BUILD)/bad/foreign.gds \
	    --pin-order $(SEAM_PIN_ORDER)
	@if $(SEAM_CHECK) $(SEAM_BUILD)/bad/foreign.gds --decks main --out $(SEAM_BUILD)/bad/foreign \
	    > $(SEAM_BUILD)/bad/foreign.log 2>&1; then \
	    echo "FAIL: the seam check passed a bar that joins two share links"; exit 1; fi
	@grep -F '[seam] FAIL' $(SEAM_BUILD)/bad/foreign.log
	@grep -qF 'joins she_in_ready+she_in_valid to shw_out_valid' $(SEAM_BUILD)/bad/foreign.log || \
	    { echo "FAIL: the seam check failed the bar without naming the joined pins"; exit 1; }
	@rm -f $(SEAM_BUILD)/bad/foreign.gds
	@echo "the seam check rejected both bad inputs"
