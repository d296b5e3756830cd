# Clock tree, utilization and idle power checks

CHECK_DB ?= $(FLOW_BUILD)/final.odb
CHECK_NETLIST ?= $(FLOW_BUILD)/final.v
CHECK_SPEF ?=
CHECKS_BUILD ?= $(BUILD)/checks

.PHONY: checks clock-tree utilization idle-power checks-bad-inputs unit-power unit-power-bad-inputs

checks: clock-tree utilization idle-power

# Insertion delay and skew at the slow corner, SRAM clock pins included
clock-tree: $(CHECK_DB)
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; scripts/clock_tree $(CHECK_DB) $(CHECK_SPEF) | tee $(CHECKS_BUILD)/clock_tree.log

# Standard cells and macros over the core, by cell kind
utilization: $(CHECK_DB)
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; scripts/utilization $(CHECK_DB) | tee $(CHECKS_BUILD)/utilization.log

# Idle against workload standard-cell power at the typical corner, from a gate-level run
idle-power: $(CHECK_NETLIST) $(CHECK_DB)
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; scripts/idle_power $(CHECK_NETLIST) $(CHECK_DB) $(CHECK_SPEF) | tee $(CHECKS_BUILD)/idle_power.log

# Run each check on an input that it must reject, and fail if any of them passes. The stitched database is
# taken as it lies, without rebuilding the flow.
checks-bad-inputs:
	@mkdir -p $(CHECKS_BUILD)
	@echo "clock tree check on $(FLOW_BUILD)/stitch.odb, which has no tree"
	@if scripts/clock_tree $(FLOW_BUILD)/stitch.odb > $(CHECKS_BUILD)/bad_clock_tree.log 2>&1; then \
	    echo "the clock tree check passed a database without a tree"; exit 1; fi
	@grep '^CLOCK TREE FAIL' $(CHECKS_BUILD)/bad_clock_tree.log
	@echo "clock tree check on $(CHECK_DB) with only its nominal SPEF beside it"
	@rm -rf $(CHECKS_BUILD)/nominal_only && mkdir -p $(CHECKS_BUILD)/nominal_only
	@ln -s $(abspath $(CHECK_DB)) $(CHECKS_BUILD)/nominal_only/final.odb
	@ln -s $(abspath $(basename $(CHECK_DB)).spef) $(CHECKS_BUILD)/nominal_only/final.spef
	@if scripts/clock_tree $(CHECKS_BUILD)/nominal_only/final.odb > $(CHECKS_BUILD)/bad_clock_tree_nominal.log 2>&1; then \
	    echo "the clock tree check passed a routed database with only its nominal SPEF"; exit 1; fi
	@grep '^CLOCK TREE FAIL' $(CHECKS_BUILD)/bad_clock_tree_nominal.log
	@echo "clock tree check on $(CHECK_DB) given its nominal SPEF by name"
	@if scripts/clock_tree $(CHECK_DB) $(basename $(CHECK_DB)).spef > $(CHECKS_BUILD)/bad_clock_tree_named.log 2>&1; then \
	    echo "the clock tree check passed the nominal SPEF as the slow corner's"; exit 1; fi
	@grep '^CLOCK TREE FAIL' $(CHECKS_BUILD)/bad_clock_tree_named.log
	@echo "utilization check on tests/cases/utilization_overfull.def"
	@if scripts/utilization tests/cases/utilization_overfull.def > $(CHECKS_BUILD)/bad_utilization.log 2>&1; then \
	    echo "the utilization check passed an overfilled core"; exit 1; fi
	@grep '^UTILIZATION FAIL' $(CHECKS_BUILD)/bad_utilization.log
	@echo "idle power check on tests/cases/idle_power_unannotated.vcd"
	@if POWER_VCD=tests/cases/idle_power_unannotated.vcd POWER_LOG=tests/cases/idle_power_unannotated_figures.txt \
	    scripts/idle_power none $(FLOW_BUILD)/stitch.odb > $(CHECKS_BUILD)/bad_idle_power.log 2>&1; then \
	    echo "the idle power check passed a dump that annotates almost nothing"; exit 1; fi
	@grep '^IDLE POWER FAIL' $(CHECKS_BUILD)/bad_idle_power.log
	@echo "every check rejected its bad input"

# Workload and idle power by clock network stage and by unit, on the dump that the idle power check simulated
CHECK_DUMP ?= $(TESTS_BUILD)/power/$(basename $(notdir $(CHECK_NETLIST)))/workload.vcd

unit-power: $(CHECK_DB)
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; scripts/unit_power $(CHECK_DB) $(CHECK_DUMP) $(CHECK_DUMP:.vcd=.log) $(CHECK_SPEF) | \
	    tee $(CHECKS_BUILD)/unit_power.log

# Run the breakdown on an empty dump and on the routed database, which has no SPEF beside it, and fail if either
# passes. The databases are taken as they lie, without rebuilding the flow.
unit-power-bad-inputs:
	@mkdir -p $(CHECKS_BUILD)
	@: > $(CHECKS_BUILD)/empty_workload.vcd
	@echo "unit power breakdown on an empty dump"
	@if scripts/unit_power $(CHECK_DB) $(CHECKS_BUILD)/empty_workload.vcd $(CHECK_DUMP:.vcd=.log) \
	    > $(CHECKS_BUILD)/bad_unit_power_dump.log 2>&1; then \
	    echo "the unit power breakdown passed an empty dump"; exit 1; fi
	@grep -E '^(FAIL|UNIT POWER FAIL)' $(CHECKS_BUILD)/bad_unit_power_dump.log
	@echo "unit power breakdown on $(dir $(CHECK_DB))route.odb without a SPEF"
	@if scripts/unit_power $(dir $(CHECK_DB))route.odb $(CHECK_DUMP) $(CHECK_DUMP:.vcd=.log) \
	    > $(CHECKS_BUILD)/bad_unit_power_spef.log 2>&1; then \
	    echo "the unit power breakdown passed a routed database without its SPEF"; exit 1; fi
	@grep -E '^(FAIL|UNIT POWER FAIL)|needs its SPEF' $(CHECKS_BUILD)/bad_unit_power_spef.log
	@echo "the unit power breakdown rejected both bad inputs"
