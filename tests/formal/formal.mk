# Formal equivalence of surviving mutants

FORMAL_BUILD ?= build/formal

.PHONY: formal-mutants formal-bad

# Prove that mutants 19 and 20 change no port of the table path
formal-mutants:
	FORMAL_BUILD=$(abspath $(FORMAL_BUILD)) tests/formal/run.sh 19 proved
	FORMAL_BUILD=$(abspath $(FORMAL_BUILD)) tests/formal/run.sh 20 proved

# Show that the proof finds a port difference, and that it needs the specified reset length
formal-bad:
	FORMAL_BUILD=$(abspath $(FORMAL_BUILD)) tests/formal/run.sh read_data_bit0 differs
	FORMAL_BUILD=$(abspath $(FORMAL_BUILD))/short_reset RESET_STEPS=4 tests/formal/run.sh 19 differs
