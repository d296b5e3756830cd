# Formal equivalence of surviving mutants

FORMAL_BUILD ?= $(BUILD)/formal
FORMAL_RUN = FORMAL_BUILD=$(abspath $(FORMAL_BUILD)) tests/formal/run.sh

.PHONY: formal-mutants formal-bad

# Prove that mutants 19 and 20 change no port of the block, from any power-up state (INIT=zero repeats the
# earlier runs, in which every register starts at zero).
# Mutant 19 is decided on the table port, which holds on the back units' reading of table_request only with
# rst_clk_n. Mutant 20 acts in the cot-theta SRAM, so it needs the whole table path, which takes close to two
# hours from a free power-up state and gets that time-out.
# The table port of mutant 19 is compared from step 5, the second rising edge of aclk, because until both
# synchronizers hold the power-up reset no port value is defined. The table back check with a five-step
# window covers the request that the mutant can present in those steps.
formal-mutants:
	CUT=table_back $(FORMAL_RUN) none proved
	CUT=table_back WINDOW_STEPS=5 FORMAL_BUILD=$(abspath $(FORMAL_BUILD))/window tests/formal/run.sh none proved
	CUT=table_port SETTLE_STEPS=5 $(FORMAL_RUN) 19 proved
	CUT=table_path FORMAL_TIMEOUT=7200 $(FORMAL_RUN) 20 proved

# Show that each cut finds a port difference, that mutant 19 needs the specified reset length and the power-up
# window, that the windowed table back check finds a stray access kept through reset, that a power-up value
# reaching a port is found, and that a register without a partner stops the run.
# The reset length is shown from zero, because from an arbitrary power-up state mutant 19 already differs
# with the full reset when it is compared from step 0.
formal-bad:
	CUT=table_path $(FORMAL_RUN) read_data_bit0 differs
	CUT=table_port $(FORMAL_RUN) read_data_bit0 differs
	CUT=table_port INIT=zero FORMAL_BUILD=$(abspath $(FORMAL_BUILD))/short_reset RESET_STEPS=4 tests/formal/run.sh 19 differs
	CUT=table_port FORMAL_BUILD=$(abspath $(FORMAL_BUILD))/strict tests/formal/run.sh 19 differs
	CUT=table_port SETTLE_STEPS=5 SYNC_RESET_STEP=1 FORMAL_BUILD=$(abspath $(FORMAL_BUILD))/early_reset tests/formal/run.sh 19 differs
	CUT=table_back $(FORMAL_RUN) front_request_in_reset differs
	CUT=table_back $(FORMAL_RUN) geometry_done_sync_reset differs
	CUT=table_back WINDOW_STEPS=5 FORMAL_BUILD=$(abspath $(FORMAL_BUILD))/window tests/formal/run.sh front_access_without_reset differs
	CUT=table_port INIT=shared $(FORMAL_RUN) reset_stage_copy differs
	CUT=table_port INIT=shared FORMAL_BUILD=$(abspath $(FORMAL_BUILD))/unlisted FREE_LIST=/dev/null tests/formal/run.sh reset_stage_copy unpaired
