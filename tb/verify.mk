# COVERAGE
# Line and branch coverage of each level's RTL over every run of its bench,
# as the sign-off coverage check measures it. The run fails below 90% of the
# lines or of the branches, or when the check cannot run.
COVERAGE_ROOT = build/cov
COVERAGE_LEVELS = rotate_cell celadon_abf

.PHONY: coverage $(addprefix coverage-,$(COVERAGE_LEVELS))

$(addprefix coverage-,$(COVERAGE_LEVELS)): coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage -v -j 2 --out $(COVERAGE_ROOT)/$*
	@cat $(COVERAGE_ROOT)/$*/coverage/uncovered.txt

coverage: $(addprefix coverage-,$(COVERAGE_LEVELS))

# VECTORIZE BURSTS
VECTORIZE_BUILD ?= build/tb/vectorize

.PHONY: vectorize-burst

vectorize-burst:
	BENCH_BUILD=$(VECTORIZE_BUILD) tb/vectorize_burst.sh

# PARTITION AT THREE MULTIPLIERS
# The top builds rotate_cell with six multipliers, so the sign-off bench never
# elaborates the three-multiplier form. These steps run the partition bench on
# it in the simulator. The fault step takes RTL with the fault in
# tests/cases/faults and passes only when the bench fails it, which shows that
# the runs can see that form at the ports.
THREE_ROOT = build/tb/three
THREE_DEFINES = ROTATE_CELL_MULTIPLIERS
THREE_PARAMETERS = MULTIPLIERS=3

.PHONY: rotate-three rotate-three-runs rotate-three-fault

rotate-three: rotate-three-runs rotate-three-fault

rotate-three-runs:
	SIMULATE='$(call simulate_bench,rotate_cell_tb,$(THREE_ROOT)/runs/files.f,1,$(THREE_DEFINES),$(THREE_PARAMETERS))' \
	  tb/rotate_three.sh rtl $(THREE_ROOT)/runs pass

rotate-three-fault:
	rm -rf $(THREE_ROOT)/fault_rtl
	mkdir -p $(THREE_ROOT)/fault_rtl
	cp rtl/*.sv $(THREE_ROOT)/fault_rtl/
	python3 tests/formal/mutate.py rtl/rotate_cell.sv tests/cases/faults/second_cycle_reset.mutant \
	  $(THREE_ROOT)/fault_rtl/rotate_cell.sv
	SIMULATE='$(call simulate_bench,rotate_cell_tb,$(THREE_ROOT)/fault/files.f,1,$(THREE_DEFINES),$(THREE_PARAMETERS))' \
	  tb/rotate_three.sh $(THREE_ROOT)/fault_rtl $(THREE_ROOT)/fault fail
