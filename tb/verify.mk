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
