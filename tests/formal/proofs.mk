# MUTANT PROOFS
# Survivors of the top's mutation check, each compared at module level with
# the RTL it was drawn from. The second_index mutant must be proved
# equivalent. The first_a_ok mutant is not equivalent, so its step passes
# only when the same miter gives a counterexample, which shows that the
# miter can fail.
FORMAL_ROOT = build/formal
FORMAL_TIMEOUT = 1200

.PHONY: mutant-proofs mutant-proof-second_index mutant-counterexample-first_a_ok

mutant-proofs: mutant-proof-second_index mutant-counterexample-first_a_ok

mutant-proof-second_index:
	FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) tests/formal/prove.sh second_index proof $(FORMAL_ROOT)/second_index second_index

mutant-counterexample-first_a_ok:
	FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) tests/formal/prove.sh first_a_ok counterexample $(FORMAL_ROOT)/first_a_ok second_index
