include tools/tools.mk
include flow/layout.mk
include flow/pll.mk
include flow/top.mk
include tb/verify.mk
include tb/checks.mk
include flow/check/checks.mk
include flow/handoff.mk
include tests/formal/proofs.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

SIGNOFF = signoff
LEVELS = rotate_cell celadon_abf
SYNTH_ROOT = build/synth
EQUIV_ROOT = build/equiv
STAMPS = build/stamps

PLL_MODEL = rtl/abf_pll.sv
PLL_LIB_SLOW = views/abf_pll_ss_100C_1v60.lib

.PHONY: all ci place lock design bench mutants model-test synth counts equiv early signoff kit-lefs FORCE
.PHONY: $(foreach level,$(LEVELS),synth-$(level) counts-$(level) equiv-$(level) signoff-early-$(level) signoff-$(level))

all: synth

# CONTENT STAMPS
# A stamp holds the sums of a stage's inputs and is rewritten only when they
# change, so a stage is redone when its inputs' content changes, not their dates.
# $(call stamp,FILES,TEXT)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

design_files = $(shell jq -r '.files[]' designs/$(1).json 2>/dev/null)
design_clocks = $(shell jq -r '.clocks[].port' designs/$(1).json 2>/dev/null)

# SYNTHESIS
# The top takes each partition as a black box, and the PLL from its Liberty
# once that view is committed, else from its model's ports.
SYNTH_EXTRA_rotate_cell =
SYNTH_BOXES_rotate_cell =
SYNTH_VIEWS_rotate_cell =
SYNTH_EXTRA_celadon_abf = $(if $(wildcard $(PLL_LIB_SLOW)),,$(PLL_MODEL))
SYNTH_BOXES_celadon_abf = -blackbox rotate_cell $(if $(wildcard $(PLL_LIB_SLOW)),-lib $(PLL_LIB_SLOW),-blackbox abf_pll)
SYNTH_VIEWS_celadon_abf = $(wildcard $(PLL_LIB_SLOW))

define synth_level
$(STAMPS)/synth-$(1).sha: FORCE
	$$(call stamp,designs/$(1).json $$(call design_files,$(1)) $$(SYNTH_EXTRA_$(1)) $$(SDC_FUNC_$(1)) $$(SYNTH_SCRIPT) tools/tools.mk $$(SYNTH_VIEWS_$(1)),$$(SYNTH_VERSION) $$(SYNTH_BOXES_$(1)))

$$(SYNTH_NETLIST_$(1)): $(STAMPS)/synth-$(1).sha
	rm -rf $(SYNTH_ROOT)/$(1)
	mkdir -p $(SYNTH_ROOT)/$(1)
	printf '%s\n' $$(call design_files,$(1)) $$(SYNTH_EXTRA_$(1)) > $(SYNTH_ROOT)/$(1)/files.txt
	$$(call synthesize,$(1),$(SYNTH_ROOT)/$(1),$$(SDC_FUNC_$(1)),$(SYNTH_ROOT)/$(1)/files.txt,$$(SYNTH_BOXES_$(1))) || { tail -20 $(SYNTH_ROOT)/$(1)/synth.log; exit 1; }
	$$(call synth_summary,$(SYNTH_ROOT)/$(1))

synth-$(1): $$(SYNTH_NETLIST_$(1))

counts-$(1): $$(SYNTH_NETLIST_$(1))
	$$(call synth_counts,$(SYNTH_ROOT)/$(1),$(1)) | tee $(SYNTH_ROOT)/$(1)/counts.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))
counts: $(foreach level,$(LEVELS),counts-$(level))

# EQUIVALENCE
# The last netlist of the flow is proved: the layout's once it exists, with
# scan stitched, else the synthesized one. The synthesis stages guide both
# proofs; without them the layout's took six minutes to give no answer.
EQUIV_BOXES_rotate_cell =
EQUIV_BOXES_celadon_abf = --blackbox rotate_cell $(if $(wildcard $(PLL_LIB_SLOW)),--lib $(PLL_LIB_SLOW),--blackbox abf_pll)
EQUIV_EXTRA_rotate_cell =
EQUIV_EXTRA_celadon_abf = $(SYNTH_EXTRA_celadon_abf)

define equiv_level
$(STAMPS)/equiv-$(1).sha: FORCE $$(SYNTH_NETLIST_$(1))
	$$(call stamp,designs/$(1).json $$(call design_files,$(1)) $$(EQUIV_EXTRA_$(1)) $$(SYNTH_VIEWS_$(1)) $$(SYNTH_NETLIST_$(1)) $$(wildcard $$(LAYOUT_NETLIST_$(1))) $$(PROVE_SCRIPT) tools/tools.mk,$$(EQUIV_VERSION) $$(EQUIV_BOXES_$(1)))

$(EQUIV_ROOT)/$(1)/pass: $(STAMPS)/equiv-$(1).sha
	rm -f $$@
	mkdir -p $(EQUIV_ROOT)/$(1)
	printf '%s\n' $$(call design_files,$(1)) $$(EQUIV_EXTRA_$(1)) > $(EQUIV_ROOT)/$(1).files.txt
	if [ -f "$$(LAYOUT_NETLIST_$(1))" ]; then \
	  $$(call prove,$(1),$$(LAYOUT_NETLIST_$(1)),$(SYNTH_ROOT)/$(1)/stages,$(EQUIV_ROOT)/$(1).files.txt,$(EQUIV_ROOT)/$(1),$$(EQUIV_BOXES_$(1)) $$(foreach clock,$$(call design_clocks,$(1)),--clock $$(clock)) --scan); \
	else \
	  $$(call prove,$(1),$$(SYNTH_NETLIST_$(1)),$(SYNTH_ROOT)/$(1)/stages,$(EQUIV_ROOT)/$(1).files.txt,$(EQUIV_ROOT)/$(1),$$(EQUIV_BOXES_$(1)) $$(foreach clock,$$(call design_clocks,$(1)),--clock $$(clock))); \
	fi
	touch $$@

equiv-$(1): $(EQUIV_ROOT)/$(1)/pass
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_level,$(level))))

equiv: $(foreach level,$(LEVELS),equiv-$(level))

# KIT COPIES
# The SRAM LEFs carry no antenna figures, so the layout and sign-off read
# copies that give each input pin a gate area, and the router can protect it.
# Each pin's area is the sum of W x L of the transistor gates that its net
# reaches in the kit's SRAM netlist, followed through subcircuits up to the
# first gates.
SRAM_SPICE_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/spice

kit-lefs: $(SRAM_LEF_512) $(SRAM_LEF_256)

$(KIT_COPY_DIR)/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef $(SRAM_SPICE_DIR)/%.spice flow/scripts/sram_antenna.py
	mkdir -p $(@D)
	python3 flow/scripts/sram_antenna.py $(SRAM_SPICE_DIR)/$*.spice $< $@
	test $$(grep -c ANTENNAGATEAREA $@) -eq $$(grep -c 'DIRECTION INPUT' $<)

# SIGN-OFF
lock:
	$(SIGNOFF) lock

design: kit-lefs
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only lock,design &&) true

bench: kit-lefs
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only lock,design,bench &&) true

# The partition's mutants run as a CI step. The top's take about half an
# hour on four threads, so CI runs them beside the layout steps.
MUTANT_THREADS = 4

define mutants_level
mutants-$(1): kit-lefs
	$(SIGNOFF) run signoff/$(1).toml --only mutants --out build/signoff/$(1).mutants -j $(MUTANT_THREADS)
endef
$(foreach level,$(LEVELS),$(eval $(call mutants_level,$(level))))

mutants: mutants-rotate_cell

# The early checks take the placed DEF where the layout has written one.
define early_level
signoff-early-$(1): $$(SYNTH_NETLIST_$(1)) kit-lefs
	if [ -f "$$(PLACED_DEF_$(1))" ]; then \
	  $(SIGNOFF) run signoff/$(1).toml --early $$(PLACED_DEF_$(1)); \
	else \
	  $(SIGNOFF) run signoff/$(1).toml --early $$(SYNTH_NETLIST_$(1)); \
	fi

signoff-$(1): kit-lefs
	$(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_RUN_ARGS)
endef
$(foreach level,$(LEVELS),$(eval $(call early_level,$(level))))

early: $(foreach level,$(LEVELS),signoff-early-$(level))

# The partition's run must pass before the top's, which reads its result,
# and the top's rebuilt check reads the PLL views built again. The project's
# own scripts follow; every step runs, and the target fails if any failed.
# SIGNOFF_RUN_ARGS=--record writes each level's figures into runs/signoff.csv.
SIGNOFF_RUN_ARGS ?=
SIGNOFF_SCRIPTS = equiv check-layout check-final scan-sim four-state flat-timing handoff model-check mutant-proofs

signoff: layout-rotate_cell views-rotate_cell layout-celadon_abf views-celadon_abf pll-views
	@failed=; \
	for step in signoff-rotate_cell signoff-celadon_abf $(SIGNOFF_SCRIPTS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF STEPS FAILED:$$failed"; exit 1; fi; \
	echo "SIGNOFF STEPS PASSED"

# MODEL
model-test:
	python3 -m pytest -q tests/model

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, and the run fails if any step failed.
# The proof comes after the layout, so that it takes each level's netlist
# from its routed block. The simulation checks read the layout netlists too.
CI_STEPS = lock bench rotate-three vectorize-burst angle-bus-proof angle-bus-counterexamples mutants mutant-proofs model-test counts views-rotate_cell place layout-celadon_abf views-celadon_abf early equiv \
  check-layout check-final scan-sim four-state coverage
CI_BACKGROUND = mutants-celadon_abf

place: place-rotate_cell place-celadon_abf

# The background step starts once the kit copies exist, which the steps
# would otherwise write beside it, and its log follows the other steps'.
ci:
	@failed=; \
	$(MAKE) --no-print-directory kit-lefs || failed=kit-lefs; \
	mkdir -p build/ci; \
	$(MAKE) --no-print-directory $(CI_BACKGROUND) > build/ci/$(CI_BACKGROUND).log 2>&1 & background=$$!; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "=== $(CI_BACKGROUND)"; \
	wait $$background || failed="$$failed $(CI_BACKGROUND)"; \
	cat build/ci/$(CI_BACKGROUND).log; \
	if [ -n "$$failed" ]; then echo "CI FAILED:$$failed"; exit 1; fi; \
	echo "CI PASSED"

FORCE:
