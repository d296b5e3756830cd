# Row timing from the hand-off views

ROW_TIMING_BUILD ?= $(BUILD)/row_timing
ROW_TIMING_THREADS ?= 2
ROW_TIMING_BAD := $(ROW_TIMING_BUILD)/missing_arc

# Build the project's own views first. A views folder named on the command line is read as it lies.
ifneq ($(origin VIEWS_BUILD),command line)
ROW_TIMING_VIEWS := $(VIEWS_BUILD)/$(TOP).v $(VIEWS_BUILD)/$(TOP).lef \
    $(foreach corner,slow typ fast,$(VIEWS_BUILD)/$(TOP)_$(corner).lib $(VIEWS_BUILD)/$(TOP)_$(corner).func.sdc)
endif

.PHONY: row-timing row-timing-bad

# Time four abutted instances from the views at every corner
row-timing: $(ROW_TIMING_VIEWS)
	ROW_THREADS=$(ROW_TIMING_THREADS) tests/row_timing/run --views $(VIEWS_BUILD) --out $(ROW_TIMING_BUILD)

# Show the row timing failing on views without the setup arc of one share input
row-timing-bad: $(ROW_TIMING_VIEWS)
	@mkdir -p $(ROW_TIMING_BAD)
	tests/cases/row_missing_arc.tcl $(VIEWS_BUILD)/$(TOP)_slow.lib $(ROW_TIMING_BAD)/$(TOP)_slow.lib \
	    'shw_in_data[20]' setup_rising
	tests/cases/row_missing_arc.tcl $(VIEWS_BUILD)/$(TOP)_slow_early.lib $(ROW_TIMING_BAD)/$(TOP)_slow_early.lib \
	    'shw_in_data[20]' setup_rising
	@if ROW_THREADS=$(ROW_TIMING_THREADS) tests/row_timing/run --views $(VIEWS_BUILD) \
	    --liberty '$(ROW_TIMING_BAD)/$(TOP)_{corner}.lib' --out $(ROW_TIMING_BAD) slow > $(ROW_TIMING_BAD)/run.log 2>&1; then \
	    echo "FAIL: the row timing passed views without the setup arc of shw_in_data[20]"; exit 1; fi
	@grep -F 'FAIL' $(ROW_TIMING_BAD)/run.log
	@grep -qF 'shw_in_data[20] (setup)' $(ROW_TIMING_BAD)/run.log || \
	    { echo "FAIL: the row timing failed without naming shw_in_data[20]"; exit 1; }
	@echo "the row timing rejected the views without the arc, naming shw_in_data[20]"
