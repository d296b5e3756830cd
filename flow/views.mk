# Hand-off views and the pair check

FINAL_ODB ?= $(FLOW_BUILD)/final.odb
VIEWS_BUILD ?= build/views
VIEWS_WORK ?= $(VIEWS_BUILD)/work
PAIR_BUILD ?= build/pair
VIEWS_THREADS ?= 3
RCX_RULES ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Corners of the views. The models are written with the standard-cell Liberty that sign-off reads, so that they time
# the block as it was signed off. Written with the kit's newer tables, they read the ret_ready input 0.11 ns slower
# than sign-off in run r8.
TYP_CORNER ?= typ_1p20V_25C
TYP_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(TYP_CORNER).lib \
            $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_$(TYP_CORNER).lib)
VIEW_CORNERS := slow typ fast
VIEW_LIBS_slow = $(ECO_SLOW_LIBS)
VIEW_LIBS_typ = $(TYP_LIBS)
VIEW_LIBS_fast = $(ECO_FAST_LIBS)

# Modes of the views SDC
VIEW_MODES := func shift
VIEW_SDC_func = $(SDC_FUNC)
VIEW_SDC_shift = $(SDC_SHIFT)
VIEW_SDCS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS_BUILD)/$(TOP)_$(corner).$(mode).sdc))

# The kit's extraction rules are nominal. Slow and fast take the capacitance spread of its other rule sets.
RC_SCALE_slow ?= 1.12
RC_SCALE_typ ?= 1.0
RC_SCALE_fast ?= 0.88

export FINAL_ODB VIEWS_BUILD VIEWS_WORK PAIR_BUILD VIEWS_THREADS RCX_RULES TYP_CORNER TYP_LIBS

OPENROAD_VIEWS = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)

VIEW_FILES := $(VIEWS_BUILD)/$(TOP).lef $(VIEWS_BUILD)/$(TOP).v $(VIEWS_BUILD)/$(TOP)_pg.v \
    $(VIEW_SDCS) $(VIEWS_BUILD)/share_pin_order.csv \
    $(VIEWS_WORK)/parasitics.txt $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/$(TOP)_$(corner).lib)

# Everything handed off, with the layout from the database's own folder
VIEWS_GDS ?= $(dir $(FINAL_ODB))final.gds
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/$(TOP)_$(corner).spef)
HANDOFF_FILES := $(VIEWS_BUILD)/$(TOP).lef $(VIEWS_BUILD)/$(TOP).v $(VIEWS_BUILD)/$(TOP)_pg.v $(VIEW_SDCS) \
    $(VIEWS_BUILD)/share_pin_order.csv \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/$(TOP)_$(corner).lib $(VIEWS_BUILD)/$(TOP)_$(corner)_early.lib) \
    $(VIEWS_GDS)

.PHONY: views views-lef views-netlist views-spef views-sdc views-pin-order views-liberty liberty-check-bad pair-check \
    pair-check-bad view-budgets view-budgets-bad views-clean FORCE

# List the views last. The SPEFs are left out only where the database has no routing to extract.
views: $(VIEW_FILES)
	@echo "[views] hand-off views of $(FINAL_ODB) in $(VIEWS_BUILD):"
	@ls -l $(VIEWS_BUILD) | grep -v '^total\|work$$'
	@cat $(VIEWS_WORK)/parasitics.txt
	@spefs="$(VIEW_SPEFS)"; \
	if grep -q '^\[parasitics\] no SPEF' $(VIEWS_WORK)/parasitics.txt; then spefs=""; fi; \
	scripts/view_manifest $(VIEWS_BUILD)/manifest.tsv $(FINAL_ODB) $(VIEWS_BUILD) $(HANDOFF_FILES) $$spefs

views-lef: $(VIEWS_BUILD)/$(TOP).lef
views-netlist: $(VIEWS_BUILD)/$(TOP).v $(VIEWS_BUILD)/$(TOP)_pg.v
views-spef: $(VIEWS_WORK)/parasitics.txt
views-sdc: $(VIEW_SDCS)
views-pin-order: $(VIEWS_BUILD)/share_pin_order.csv
views-liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/$(TOP)_$(corner).lib)

# Run one view step with its log, and stop with the log's end on a failure.
# Arguments: name, command.
define run_view
	@mkdir -p $(VIEWS_WORK)
	@echo "[views] $(1): running, log in $(VIEWS_WORK)/$(1).log"
	@start=$$(date +%s); \
	if $(2) > $(VIEWS_WORK)/$(1).log 2>&1; then \
	    echo "[views] $(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -n 20 $(VIEWS_WORK)/$(1).log; \
	    echo "[views] $(1): FAILED after $$(( $$(date +%s) - start )) s, see $(VIEWS_WORK)/$(1).log"; \
	    exit 1; \
	fi
endef

# Name the database by path, size and time, so that the views follow a change of FINAL_ODB or of its content
# and not the flow's always-remade stage targets
$(VIEWS_WORK)/database.txt: FORCE | $(FINAL_ODB)
	@mkdir -p $(@D)
	@test -f $(FINAL_ODB) || { echo "[views] FAIL $(FINAL_ODB) does not exist"; exit 1; }
	@echo "$(abspath $(FINAL_ODB)) $$(stat -L -c '%s %Y' $(FINAL_ODB))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "[views] views follow $(FINAL_ODB)"; fi

$(VIEWS_BUILD)/$(TOP).lef: $(VIEWS_WORK)/database.txt flow/abstract.tcl
	$(call run_view,abstract,$(OPENROAD_VIEWS) flow/abstract.tcl)

$(VIEWS_BUILD)/$(TOP)_pg.v: $(VIEWS_BUILD)/$(TOP).v
$(VIEWS_BUILD)/$(TOP).v: $(VIEWS_WORK)/database.txt flow/netlist.tcl
	$(call run_view,netlist,$(OPENROAD_VIEWS) flow/netlist.tcl)

$(VIEWS_WORK)/parasitics.txt: $(VIEWS_WORK)/database.txt flow/parasitics.tcl
	$(call run_view,parasitics,env RC_SCALES="$(foreach corner,$(VIEW_CORNERS),$(corner) $(RC_SCALE_$(corner)))" \
	    $(OPENROAD_VIEWS) flow/parasitics.tcl)

# Resolve each mode's clock references on the routed block, one corner to a session as sign-off does, into an SDC
# that needs no sign-off tool. The stem is CORNER.MODE.
$(VIEWS_BUILD)/$(TOP)_%.sdc: $(SDC_FUNC) $(SDC_SHIFT) flow/views_sdc.tcl $(VIEWS_WORK)/database.txt \
    $(VIEWS_WORK)/parasitics.txt flow/views.mk
	$(call run_view,sdc_$*,env VIEW_MODE=$(subst .,,$(suffix $*)) VIEW_CORNER=$(basename $*) \
	    VIEW_SDC_SOURCE=$(VIEW_SDC_$(subst .,,$(suffix $*))) VIEW_LIBS="$(VIEW_LIBS_$(basename $*))" \
	    VIEW_SPEF=$(VIEWS_BUILD)/$(TOP)_$(basename $*).spef $(OPENROAD_VIEWS) flow/views_sdc.tcl)
	@grep -h '^\[views_sdc\]' $(VIEWS_WORK)/sdc_$*.log

# Take the pin order that was written with the database, once each west slot is seen to hold the twin of its east
# slot, so that abutted neighbours meet output to input. The abstract step checks the slots against the pins.
PIN_ORDER = $(dir $(FINAL_ODB))share_pin_order.csv
$(VIEWS_BUILD)/share_pin_order.csv: $(VIEWS_WORK)/database.txt $(VIEWS_BUILD)/$(TOP).lef
	@test -f $(PIN_ORDER) || { echo "[views] FAIL $(PIN_ORDER) does not exist"; exit 1; }
	@awk -F, -v layer=$(SIDE_PIN_LAYER) ' \
	    NR == 1 { if ($$0 != "slot,y_um,west_pin,east_pin,layer") { print "header: " $$0; bad++ } next } \
	    { twin = $$3; if (!sub(/^shw_out_/, "she_in_", twin) && !sub(/^shw_in_/, "she_out_", twin)) twin = ""; \
	      if (NF != 5 || $$1 != NR - 2 || (NR > 2 && $$2 + 0 <= last) || twin == "" || twin != $$4 || $$5 != layer || seen[$$3]++) \
	          { print "slot " NR - 2 ": " $$0; bad++ } \
	      last = $$2 + 0; rows++ } \
	    END { if (rows == 0 || bad) { print "[views] FAIL " FILENAME ": " bad + 0 " slots break the mirrored order"; exit 1 } \
	          print "[views] " FILENAME ": " rows " share slots on " layer ", each west pin beside its twin on the east edge" }' \
	    $(PIN_ORDER)
	cp $(PIN_ORDER) $@

# Write each corner's model and derated constraints in a session of its own, merge them, and read the results
$(VIEWS_WORK)/$(TOP)_%.model.lib: $(VIEWS_WORK)/database.txt $(VIEWS_WORK)/parasitics.txt flow/liberty.tcl $(SDC_FUNC) flow/views.mk
	$(call run_view,liberty_$*,env VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SPEF=$(VIEWS_BUILD)/$(TOP)_$*.spef \
	    $(OPENROAD_VIEWS) flow/liberty.tcl)

# back into OpenSTA. The view of minimum delays, $(TOP)_CORNER_early.lib, comes with each.
$(VIEWS_BUILD)/$(TOP)_%.lib: $(VIEWS_WORK)/$(TOP)_%.model.lib flow/merge_liberty.tcl flow/check_liberty.tcl
	$(call run_view,merge_$*,tclsh flow/merge_liberty.tcl $< $(VIEWS_WORK)/$(TOP)_$*.derated.tsv \
	    $(VIEWS_WORK)/$(TOP)_$*.plain.tsv $(VIEWS_WORK)/$(TOP)_$*.outputs.tsv \
	    $(VIEWS_WORK)/$(TOP)_$*.conditions $@.new $(VIEWS_BUILD)/$(TOP)_$*_early.lib.new)
	$(call run_view,check_$*,env CHECK_LIBERTY=$@.new sta -no_init -no_splash -exit flow/check_liberty.tcl)
	$(call run_view,check_$*_early,env CHECK_LIBERTY=$(VIEWS_BUILD)/$(TOP)_$*_early.lib.new \
	    sta -no_init -no_splash -exit flow/check_liberty.tcl)
	@mv $(VIEWS_BUILD)/$(TOP)_$*_early.lib.new $(VIEWS_BUILD)/$(TOP)_$*_early.lib
	@mv $@.new $@
	@grep -h '^\[check\]' $(VIEWS_WORK)/check_$*.log $(VIEWS_WORK)/check_$*_early.log

# Show the Liberty read check failing on a view with a misspelt timing type
LIBERTY_BAD := $(BUILD)/liberty_bad
liberty-check-bad:
	@mkdir -p $(LIBERTY_BAD)
	@if env CHECK_LIBERTY=tests/cases/liberty_unknown_timing_type.lib sta -no_init -no_splash -exit flow/check_liberty.tcl \
	    > $(LIBERTY_BAD)/check.log 2>&1; then \
	    echo "FAIL: the Liberty check passed a view with an unknown timing type"; exit 1; fi
	@grep -F 'unknown timing_type setup_risin' $(LIBERTY_BAD)/check.log || \
	    { echo "FAIL: the Liberty check failed without naming the unknown timing type"; exit 1; }
	@grep -F '[check] FAIL' $(LIBERTY_BAD)/check.log
	@echo "the Liberty check rejected the unknown timing type"

# Keep each corner's parts for the merge and for the pair check's failure case
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/$(TOP)_$(corner).model.lib)

# Time the abutted pair from the views and flat, at every corner
pair-check: $(VIEWS_BUILD)/$(TOP).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/$(TOP)_$(corner).lib \
    $(VIEWS_BUILD)/$(TOP)_$(corner).func.sdc)
	scripts/pair_check --views $(VIEWS_BUILD) --out $(PAIR_BUILD) $(VIEW_CORNERS)

# Time every port under sign-off's SDC and under the views SDC of each mode and corner
VIEW_BUDGETS_ENV = VIEW_LIBS_slow="$(VIEW_LIBS_slow)" VIEW_LIBS_typ="$(VIEW_LIBS_typ)" VIEW_LIBS_fast="$(VIEW_LIBS_fast)" \
    VIEW_SDC_func=$(SDC_FUNC) VIEW_SDC_shift=$(SDC_SHIFT)
view-budgets: $(VIEW_SDCS) $(VIEWS_WORK)/parasitics.txt
	env $(VIEW_BUDGETS_ENV) scripts/view_budgets --views $(VIEWS_BUILD) --database $(FINAL_ODB) \
	    --modes "$(VIEW_MODES)" --corners "$(VIEW_CORNERS)"

# Show the budget check failing on a views SDC with one budget altered
view-budgets-bad: $(VIEWS_BUILD)/$(TOP)_slow.func.sdc $(VIEWS_WORK)/parasitics.txt
	env $(VIEW_BUDGETS_ENV) tests/cases/views_altered_budget/run.sh

# Show the pair check failing on views written without the derate split
pair-check-bad: $(VIEWS_BUILD)/$(TOP).v $(VIEWS_BUILD)/$(TOP)_slow.lib $(VIEWS_BUILD)/$(TOP)_fast.lib
	tests/cases/pair_without_derate_split/run.sh

views-clean:
	rm -rf $(VIEWS_BUILD) $(PAIR_BUILD)
