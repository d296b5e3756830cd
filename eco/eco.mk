# Release 1.2 ECO on release 1.1's routed database

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_VIEWS := $(ECO_BUILD)/views
ECO_PATCH := eco/layer_disable.patch
ECO_DESIGN_JSON := $(ECO_BUILD)/design.json
ECO_CONFIG := signoff/salina_rb_eco.toml

# Release 1.1's results that the ECO starts from. They are named apart from FLOW_BUILD and VIEWS_BUILD, which the
# ECO's own checks set to the ECO's folders.
RELEASE_FLOW ?= build/flow
RELEASE_VIEWS ?= build/views
RELEASE_ODB := $(RELEASE_FLOW)/final.odb
RELEASE_NETLIST := $(RELEASE_FLOW)/synth.v

RELEASED_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.sh))
ECO_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))')

.PHONY: eco-src eco-synth eco-import eco-route eco-repair eco-fill eco-final eco-gds eco-picture eco-views \
    eco-views-unchanged eco-views-unchanged-bad eco-bench eco-early eco-silent-before eco-checks eco-paths

# Run an ECO stage as the flow runs its stages, with its stamp and log in the ECO's folder.
# Arguments: name, input files, output file, command.
define run_eco_stage
	@mkdir -p $(ECO_FLOW)
	@stamp=$(ECO_FLOW)/$(1).stamp; \
	settings=$$(grep -oh 'env([A-Z_0-9]*)' $(filter %.tcl,$(2)) /dev/null | sort -u | sed 's/env(\(.*\))/\1/'); \
	hash=$$( (cat $(2); echo '$(subst ','\'',$(4))'; for name in $$settings; do echo "$$name=$$(printenv $$name)"; done) | \
	    sha256sum | cut -c1-64); \
	if [ -f $$stamp ] && [ -f $(3) ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	    echo "[eco] $(1): inputs unchanged, skipped"; \
	else \
	    rm -f $$stamp; \
	    echo "[eco] $(1): running, log in $(ECO_FLOW)/$(1).log"; \
	    start=$$(date +%s); \
	    if $(4) > $(ECO_FLOW)/$(1).log 2>&1; then \
	        echo $$hash > $$stamp; \
	        echo "$(1) $$(( $$(date +%s) - start ))" > $(ECO_FLOW)/$(1).seconds; \
	        echo "[eco] $(1): done in $$(( $$(date +%s) - start )) s"; \
	    else \
	        tail -n 30 $(ECO_FLOW)/$(1).log; \
	        echo "[eco] $(1): FAILED after $$(( $$(date +%s) - start )) s, see $(ECO_FLOW)/$(1).log"; \
	        exit 1; \
	    fi; \
	fi
endef

# Copy the released sources and apply the patch, and describe the patched design for sign-off
eco-src:
	$(call run_eco_stage,src,$(ECO_PATCH) $(RELEASED_SOURCES) $(DESIGN_JSON) eco/design_json.py,$(ECO_DESIGN_JSON),\
	  bash -c 'set -e; rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC); cp -r rtl model tb $(ECO_SRC)/; \
	    patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH); \
	    python3 eco/design_json.py $(DESIGN_JSON) $(ECO_SRC) $(ECO_DESIGN_JSON)')

# Synthesize the patched RTL with the released script and settings
eco-synth: eco-src
	$(call run_eco_stage,synth,$(ECO_DESIGN_JSON) $(ECO_DESIGN_FILES) flow/synth.tcl,$(ECO_FLOW)/synth.v,\
	  $(PLACE_LIBS_ENV) FLOW_BUILD=$(ECO_FLOW) DESIGN_FILES="$(ECO_DESIGN_FILES)" DESIGN_INC="" yosys -c flow/synth.tcl)

# Copy the changed registers' fan-in cones into release 1.1's routed database, stitch and place the new cells. A new
# cell's target moves out of a 50 um tile that would pass 65% cell area, so that the cones do not crowd the tiles
# that release 1.1 filled most (record e1). The global placer then places the new cells again at a target density
# of 0.85 with every released cell locked (record e5).
ECO_TILE_UM ?= 50
ECO_TILE_DENSITY ?= 0.65
ECO_PLACE_DENSITY ?= 0.85
# The logic that ret_ready feeds is built afresh rather than reused from the released cells, and placed at the
# registers that it feeds: ret_ready comes 3.2 ns into the cycle (integration notes, Port budgets), and the released
# gate that joins it with ret_valid stands 1.8 mm from the retire registers of the changed cone (records e10, e11).
# Each changed endpoint gets its own copy of that logic, placed at its register.
ECO_FRESH_PORTS ?= ret_ready
# The import's timing repair works only on endpoints behind new logic or a net whose pins the import changed
# (changed); with all, it also worked on release 1.1's own paths, and two of them missed setup after the reroute
# (record e11).
ECO_REPAIR_RELEASED ?= changed
# A released cell that the repair resized is legalized like a new cell and may move (move), or takes the largest
# size that fits its site and stays (in_place).
ECO_RELEASED_SIZES ?= move
export ECO_TILE_UM ECO_TILE_DENSITY ECO_PLACE_DENSITY ECO_FRESH_PORTS ECO_REPAIR_RELEASED ECO_RELEASED_SIZES

eco-import: eco-synth $(RELEASE_ODB)
	$(call run_eco_stage,import,$(RELEASE_ODB) $(RELEASE_NETLIST) $(ECO_FLOW)/synth.v eco/import.tcl eco/sizes.tcl eco/cones.py \
	  $(SDC_FUNC) $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS) \
	  $(FLOW_COMMON),$(ECO_FLOW)/import.odb,\
	  env FLOW_BUILD=$(ECO_FLOW) ECO_BUILD=$(ECO_FLOW) ECO_START_ODB=$(RELEASE_ODB) ECO_BASE_NETLIST=$(RELEASE_NETLIST) \
	    ECO_NETLIST=$(ECO_FLOW)/synth.v $(OPENROAD_CMD) eco/import.tcl)

# Route the nets that the import changed
eco-route: eco-import
	$(call run_eco_stage,route,$(ECO_FLOW)/import.odb eco/route.tcl $(FLOW_COMMON),$(ECO_FLOW)/route.odb,\
	  env FLOW_BUILD=$(ECO_FLOW) $(OPENROAD_CMD) eco/route.tcl)

# Check and mend timing, fill and write the final database with the released scripts. The ECO runs one round: the
# second round's incremental global route stopped with GRT-0116 after it could not restore two nets from their
# guides (GRT-0304), and the first round's repair had left only one cell to size (record e9). eco/round.tcl runs
# the released round, and with ECO_RELEASED_SIZES=in_place fits the sizes that it changes in place.
ECO_LEVEL_ROUNDS ?= 1
eco-repair: eco-route
	$(call run_eco_stage,eco,$(ECO_FLOW)/route.odb eco/round.tcl eco/sizes.tcl flow/eco.tcl flow/extract.tcl \
	  $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS) $(SDC_FUNC) $(FLOW_COMMON),$(ECO_FLOW)/eco.odb,\
	  env FLOW_BUILD=$(ECO_FLOW) ECO_ROUNDS=$(ECO_LEVEL_ROUNDS) $(OPENROAD_CMD) eco/round.tcl)

eco-fill: eco-repair
	$(call run_eco_stage,fill,$(ECO_FLOW)/eco.odb flow/fill.tcl $(FLOW_COMMON),$(ECO_FLOW)/fill.odb,\
	  env FLOW_BUILD=$(ECO_FLOW) $(OPENROAD_CMD) flow/fill.tcl)

# The pin order and the floorplan figures are release 1.1's, since the ports and pins are frozen
eco-final: eco-fill
	$(call run_eco_stage,final,$(ECO_FLOW)/fill.odb flow/final.tcl $(SDC_FUNC) $(FLOW_COMMON),$(ECO_FLOW)/final.odb,\
	  env FLOW_BUILD=$(ECO_FLOW) $(OPENROAD_CMD) flow/final.tcl)
	@cmp -s $(RELEASE_FLOW)/share_pin_order.csv $(ECO_FLOW)/share_pin_order.csv || \
	    cp $(RELEASE_FLOW)/share_pin_order.csv $(RELEASE_FLOW)/floorplan.json $(ECO_FLOW)/

eco-gds: eco-final
	$(call run_eco_stage,gds,$(ECO_FLOW)/final.odb $(FLOW_COMMON),$(ECO_FLOW)/final.gds,\
	  bash -c 'set -e; \
	    python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	        --output $(ECO_FLOW)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	        --reference-dir $(ECO_FLOW) --map-files $(KLAYOUT_MAP); \
	    klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_FLOW)/final.def -rd in_files="$(STREAM_GDS)" \
	        -rd seal_file="" -rd out_file=$(ECO_FLOW)/final.gds -rd tech_file=$(ECO_FLOW)/klayout.lyt \
	        -rd layer_map=$(KLAYOUT_MAP) -r $(FLOW_HOME)/util/def2stream.py')

eco-picture: eco-final
	$(call run_eco_stage,picture,$(ECO_FLOW)/final.odb flow/picture.tcl $(FLOW_COMMON),$(ECO_FLOW)/routed.png,\
	  env FLOW_BUILD=$(ECO_FLOW) QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final PICTURE_FILE=$(ECO_FLOW)/routed.png \
	    $(OPENROAD_CMD) flow/picture.tcl)


# The ECO's results, read as they lie by the view and check targets of the released makefiles. The database and
# the views' work folder are named too, since the released makefile exports its own to the sub-make.
ECO_KEEP = $(addprefix -o ,$(ECO_FLOW)/synth.v $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.v $(ECO_FLOW)/final.gds)
ECO_LEVEL = FLOW_BUILD=$(ECO_FLOW) FINAL_ODB=$(ECO_FLOW)/final.odb VIEWS_BUILD=$(ECO_VIEWS) VIEWS_WORK=$(ECO_VIEWS)/work \
    PAIR_BUILD=$(ECO_BUILD)/pair CHECKS_BUILD=$(ECO_BUILD)/checks \
    ROW_TIMING_BUILD=$(ECO_BUILD)/row_timing SEAM_BUILD=$(ECO_BUILD)/seam CONFIG=$(ECO_CONFIG)

# Write the hand-off views of the ECO's database
eco-views: eco-gds
	+$(MAKE) --no-print-directory $(ECO_KEEP) $(ECO_LEVEL) views

# Show that the ECO left the LEF and the share-port pin order as release 1.1 handed them off
eco-views-unchanged:
	@for file in salina_rb.lef share_pin_order.csv; do \
	    if cmp $(RELEASE_VIEWS)/$$file $(ECO_VIEWS)/$$file; then \
	        echo "[eco] $$file is unchanged from release 1.1"; \
	    else \
	        echo "[eco] FAIL $(ECO_VIEWS)/$$file differs from release 1.1's $(RELEASE_VIEWS)/$$file"; exit 1; \
	    fi; \
	done

# Check the lock, the patched design, its testbench, coverage and mutants
eco-bench: eco-src
	signoff run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(ECO_BUILD)/signoff/bench

# Judge the constraints on the patched synthesis
eco-early: eco-synth
	signoff run $(ECO_CONFIG) -j $(JOBS) --early $(ECO_FLOW)/synth.v --out $(ECO_BUILD)/signoff/early

# Throughput of the released RTL with one readout silent and no layer disabled
eco-silent-before: eco-src
	eco/silent_before

# The project's own checks on the ECO's database and views. The scan flush lets the ECO's chains differ by up to
# 25 flops: release 1.1's one, plus the 24 new flops should one chain take them all (specification, Release 1.2
# ECO, Scan).
ECO_SCAN_SPREAD := 25
ECO_OWN_CHECKS := clock-tree utilization idle-power scan-flush fourstate-netlists pair-check view-budgets row-timing \
    seam-check

eco-checks: eco-views views
	@failed=""; \
	$(MAKE) --no-print-directory eco-views-unchanged || failed="$$failed eco-views-unchanged"; \
	for check in $(ECO_OWN_CHECKS); do \
	    SCAN_MAX_SPREAD=$(ECO_SCAN_SPREAD) $(MAKE) --no-print-directory $(ECO_KEEP) $(ECO_LEVEL) TB_ROOT=$(ECO_SRC) \
	        RTL_DIR=$(ECO_SRC)/rtl $$check || \
	        failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "[eco] own checks failed:$$failed"; exit 1; fi; \
	echo "[eco] own checks passed on $(ECO_FLOW)/final.odb and $(ECO_VIEWS)"

# Show the comparison failing on a LEF whose first pin shape is moved by 0.01 um, with the released pin order
ECO_VIEWS_BAD := $(ECO_BUILD)/views_bad
eco-views-unchanged-bad:
	@mkdir -p $(ECO_VIEWS_BAD)
	cp $(RELEASE_VIEWS)/share_pin_order.csv $(ECO_VIEWS_BAD)/
	awk '!moved && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.01); moved = 1 } { print }' \
	    $(RELEASE_VIEWS)/salina_rb.lef > $(ECO_VIEWS_BAD)/salina_rb.lef
	@if $(MAKE) --no-print-directory eco-views-unchanged ECO_VIEWS=$(ECO_VIEWS_BAD) > $(ECO_VIEWS_BAD)/check.log 2>&1; then \
	    echo "FAIL: the comparison passed a LEF with a pin moved"; exit 1; fi
	@grep -F '[eco] FAIL $(ECO_VIEWS_BAD)/salina_rb.lef differs' $(ECO_VIEWS_BAD)/check.log || \
	    { echo "FAIL: the comparison failed without naming the LEF"; exit 1; }
	@echo "the comparison rejected the LEF with a pin moved"

# The worst setup and hold paths through the ECO's new cells at each corner, for the run record: functional mode,
# the views' SPEF of the corner, one session a corner
eco-paths:
	@mkdir -p $(ECO_BUILD)/paths
	@for corner in slow typ fast; do \
	    case $$corner in slow) libs="$(ECO_SLOW_LIBS)" ;; typ) libs="$(TYP_LIBS)" ;; fast) libs="$(ECO_FAST_LIBS)" ;; esac; \
	    if ! env PATHS_ODB=$(ECO_FLOW)/final.odb PATHS_SPEF=$(ECO_VIEWS)/salina_rb_$$corner.spef PATHS_LIBS="$$libs" \
	        PATHS_RELEASED=$(ECO_FLOW)/db_cells.txt PATHS_CORNER=$$corner PATHS_COUNT=5 \
	        $(OPENROAD_CMD) eco/paths.tcl > $(ECO_BUILD)/paths/$$corner.log 2>&1; then \
	        tail -n 20 $(ECO_BUILD)/paths/$$corner.log; echo "[eco] paths at $$corner FAILED"; exit 1; \
	    fi; \
	    grep '^\[paths\]' $(ECO_BUILD)/paths/$$corner.log; \
	done
