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

# ANGLE BUS PROOF
# The order task checks in any register state that the arbiter grants one
# eligible beat of the highest urgency in every cycle with one. The steps task
# proves by k-induction that each subband of abf_vec_angle moves through the
# states of angle_bus_model.cpp, with urgency as the model reads it and at
# most four held angles released a cycle, until the first cycle in which an
# angle could be overwritten or a beat 0 waits a seventh cycle. The model then
# visits every state reachable from reset and finds no such cycle, so neither
# ever happens in the RTL. The counterexample targets show that a write gap of
# 19 cycles and a beat 1 deadline one cycle late each fail.
ANGLE_BUS_GAP = 21

.PHONY: angle-bus-proof angle-bus-counterexamples angle-bus-counterexample-gap19 angle-bus-counterexample-beat1_urgency

angle-bus-proof:
	FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) tests/formal/angle_bus.sh proof $(FORMAL_ROOT)/angle_bus $(ANGLE_BUS_GAP)

angle-bus-counterexamples: angle-bus-counterexample-gap19 angle-bus-counterexample-beat1_urgency

angle-bus-counterexample-gap19:
	FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) tests/formal/angle_bus.sh counterexample $(FORMAL_ROOT)/angle_bus_gap19 19

angle-bus-counterexample-beat1_urgency:
	FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) tests/formal/angle_bus.sh counterexample $(FORMAL_ROOT)/angle_bus_beat1_urgency $(ANGLE_BUS_GAP) beat1_urgency
