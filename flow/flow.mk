# Physical flow

include flow/settings.mk

FLOW_STAGES := synth floorplan scan pdn place stitch report cts grt route eco fill final gds picture

DESIGN_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
DESIGN_INC = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')

FLOW_VARIABLES := TOP TOP_PARAMS TECH_LEF CELL_LEF SRAM_MACROS SRAM_LEFS CELL_LIB_DIR SLOW_LIBS FAST_LIBS RC_TCL \
    SDC_FUNC SDC_SHIFT CLOCK_PERIOD_PS ABC_TARGET_PS ABC_DRIVER ABC_LOAD_PF KEEP_CELLS DONT_USE SYNTH_DONT_USE \
    CORE_UTILIZATION SCAN_FLOP_MAP GPL_OVERFLOW TREE_REPAIR_ALLOWANCE PAIR_GAP MACRO_HALO REGION_MAX_DENSITY SOUTH_BAND_DENSITY \
    CORRIDOR_WIDTH SITE TRACK_PITCH_X TRACK_PITCH_Y SIDE_PIN_LAYER EDGE_PIN_LAYER SCAN_CHAINS CLOCK_GATE_LEAD SUPPLY_LAYERS \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY DPL_MAX_DISPLACEMENT SRAM_PIN_ROWS SRAM_PIN_BUFFERS SRAM_PIN_MAX_SLEW SRAM_DRIVER_REACH \
    SRAM_TIE_SPAN SRAM_TIE_MAX_LOADS MAX_DATA_SLEW MAX_WIRE_LENGTH CLOCK_BALANCE_BUFFER CLOCK_BALANCE_BUFFER_DELAY \
    CLOCK_BALANCE_MAX_BUFFERS CLOCK_BALANCE_ROUNDS CLOCK_BALANCE_STEP CLOCK_BALANCE_LEAD CLOCK_BALANCE_SETUP_RESERVE CLOCK_WIRE_LAYER CLOCK_TRUNK_BUFFER CLOCK_TRUNK_SPACING CLOCK_CHANNEL_MIN_HEIGHT CTS_ROOT_BUFFER CTS_BUFFERS CLOCK_TREE_MAX_SLEW CTS_CLUSTER_SIZE \
    CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE HOLD_MARGIN ECO_BUFFER ECO_ROUNDS ECO_SLOW_LIBS ECO_FAST_LIBS ECO_RC_SCALE_SLOW ECO_RC_SCALE_FAST \
    ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_REPAIR_MARGIN ECO_DRIVER_SLEW ECO_DRIVER_BUFFER ECO_LIMIT_MARGIN CLOCK_TILE_COLUMNS CLOCK_TILE_ROWS CLOCK_TILE_MIN_SINKS CLOCK_ROUTING_LAYERS GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 \
    GRT_ADJUST_METAL4 GRT_ADJUST_METAL5 DRT_END_ITERATION RCX_RULES FILL_CELLS STREAM_GDS KLAYOUT_TECH KLAYOUT_MAP GDS_ALLOW_EMPTY
export $(FLOW_VARIABLES) FLOW_BUILD THREADS
export TMPDIR := /tmp

OPENROAD_CMD = openroad -no_init -no_splash -exit -threads $(THREADS)

# Procedures that every stage depends on
FLOW_COMMON := flow/common.tcl

# Run a stage when its inputs, its command or a setting that its scripts read has changed since its last run, or
# its output is missing. A stage's settings are the environment variables that its Tcl inputs read, so a change to
# a later stage's setting leaves the earlier stages as they are.
# Arguments: name, input files, output file, command.
define run_stage
	@mkdir -p $(FLOW_BUILD)
	@stamp=$(FLOW_BUILD)/$(1).stamp; \
	settings=$$(grep -oh 'env([A-Z_0-9]*)' $(filter %.tcl,$(2)) /dev/null | sort -u | sed 's/env(\(.*\))/\1/'); \
	hash=$$( (cat $(2); echo '$(subst ','\'',$(4))'; for name in $$settings; do echo "$$name=$$(printenv $$name)"; done) | \
	    sha256sum | cut -c1-64); \
	if [ -f $$stamp ] && [ -f $(3) ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	    echo "[flow] $(1): inputs unchanged, skipped"; \
	else \
	    rm -f $$stamp; \
	    echo "[flow] $(1): running, log in $(FLOW_BUILD)/$(1).log"; \
	    start=$$(date +%s); \
	    if $(4) > $(FLOW_BUILD)/$(1).log 2>&1; then \
	        echo $$hash > $$stamp; \
	        echo "$(1) $$(( $$(date +%s) - start ))" > $(FLOW_BUILD)/$(1).seconds; \
	        echo "[flow] $(1): done in $$(( $$(date +%s) - start )) s"; \
	    else \
	        tail -n 30 $(FLOW_BUILD)/$(1).log; \
	        echo "[flow] $(1): FAILED after $$(( $$(date +%s) - start )) s, see $(FLOW_BUILD)/$(1).log"; \
	        exit 1; \
	    fi; \
	fi
endef

.PHONY: $(FLOW_STAGES) flow-clean

synth:
	$(call run_stage,synth,$(DESIGN_JSON) $(DESIGN_FILES) flow/synth.tcl,$(FLOW_BUILD)/synth.v,\
	  DESIGN_FILES="$(DESIGN_FILES)" DESIGN_INC="$(DESIGN_INC)" yosys -c flow/synth.tcl)

floorplan: synth
	$(call run_stage,floorplan,$(FLOW_BUILD)/synth.v flow/floorplan.tcl flow/pins.tcl $(SDC_FUNC) $(FLOW_COMMON),$(FLOW_BUILD)/floorplan.odb,\
	  $(OPENROAD_CMD) flow/floorplan.tcl)

scan: floorplan
	$(call run_stage,scan,$(FLOW_BUILD)/floorplan.odb flow/scan.tcl $(FLOW_COMMON),$(FLOW_BUILD)/scan.odb,\
	  $(OPENROAD_CMD) flow/scan.tcl)

pdn: scan
	$(call run_stage,pdn,$(FLOW_BUILD)/scan.odb flow/pdn.tcl $(FLOW_COMMON),$(FLOW_BUILD)/pdn.odb,\
	  $(OPENROAD_CMD) flow/pdn.tcl)

place: pdn
	$(call run_stage,place,$(FLOW_BUILD)/pdn.odb flow/place.tcl flow/sram_pins.tcl $(SDC_FUNC) $(FLOW_COMMON),$(FLOW_BUILD)/place.odb,\
	  $(OPENROAD_CMD) flow/place.tcl)

stitch: place
	$(call run_stage,stitch,$(FLOW_BUILD)/place.odb flow/stitch.tcl $(SDC_FUNC) $(FLOW_COMMON),$(FLOW_BUILD)/stitch.odb,\
	  $(OPENROAD_CMD) flow/stitch.tcl)

report: stitch
	$(call run_stage,report,$(FLOW_BUILD)/stitch.odb flow/report.tcl $(SDC_FUNC) $(FLOW_COMMON),$(FLOW_BUILD)/placed.png,\
	  env QT_QPA_PLATFORM=offscreen $(OPENROAD_CMD) flow/report.tcl)

cts: stitch
	$(call run_stage,cts,$(FLOW_BUILD)/stitch.odb flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/estimate_rc.tcl $(SDC_FUNC) $(FLOW_COMMON),$(FLOW_BUILD)/cts.odb,\
	  $(OPENROAD_CMD) flow/cts.tcl)

grt: cts
	$(call run_stage,grt,$(FLOW_BUILD)/cts.odb flow/grt.tcl flow/estimate_rc.tcl $(SDC_FUNC) $(FLOW_COMMON),$(FLOW_BUILD)/grt.odb,\
	  $(OPENROAD_CMD) flow/grt.tcl)

route: grt
	$(call run_stage,route,$(FLOW_BUILD)/grt.odb flow/route.tcl $(SDC_FUNC) $(FLOW_COMMON),$(FLOW_BUILD)/route.odb,\
	  $(OPENROAD_CMD) flow/route.tcl)

eco: route
	$(call run_stage,eco,$(FLOW_BUILD)/route.odb flow/eco.tcl flow/extract.tcl $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS) $(SDC_FUNC) $(FLOW_COMMON),$(FLOW_BUILD)/eco.odb,\
	  $(OPENROAD_CMD) flow/eco.tcl)

fill: eco
	$(call run_stage,fill,$(FLOW_BUILD)/eco.odb flow/fill.tcl $(FLOW_COMMON),$(FLOW_BUILD)/fill.odb,\
	  $(OPENROAD_CMD) flow/fill.tcl)

final: fill
	$(call run_stage,final,$(FLOW_BUILD)/fill.odb flow/final.tcl $(SDC_FUNC) $(FLOW_COMMON),$(FLOW_BUILD)/final.odb,\
	  $(OPENROAD_CMD) flow/final.tcl)

# Stream out the final DEF with the cells' and SRAMs' layouts merged in. The technology file names the LEFs
# relative to the DEF's folder, so it is written there.
gds: final
	$(call run_stage,gds,$(FLOW_BUILD)/final.odb $(FLOW_COMMON),$(FLOW_BUILD)/final.gds,\
	  bash -c 'set -e; \
	    python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	        --output $(FLOW_BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	        --reference-dir $(FLOW_BUILD) --map-files $(KLAYOUT_MAP); \
	    klayout -zz -rd design_name=$(TOP) -rd in_def=$(FLOW_BUILD)/final.def -rd in_files="$(STREAM_GDS)" \
	        -rd seal_file="" -rd out_file=$(FLOW_BUILD)/final.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	        -rd layer_map=$(KLAYOUT_MAP) -r $(FLOW_HOME)/util/def2stream.py')

# Draw the routed layout
picture: final
	$(call run_stage,picture,$(FLOW_BUILD)/final.odb flow/picture.tcl $(FLOW_COMMON),$(FLOW_BUILD)/routed.png,\
	  env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final PICTURE_FILE=$(FLOW_BUILD)/routed.png $(OPENROAD_CMD) flow/picture.tcl)

# Checkpoints as file targets, for rules that name them
$(foreach stage,floorplan scan pdn place stitch cts grt route eco fill final,$(eval $(FLOW_BUILD)/$(stage).odb: $(stage) ;))
$(FLOW_BUILD)/synth.v: synth ;

flow-clean:
	rm -rf $(FLOW_BUILD)

