# HAND-OFF VIEWS
# What chip integration takes of each level, built into build/handoff from
# the committed files and the level's routed database: the GDS, the
# abstract, a Liberty view and a SPEF file a corner, the netlist with and
# without supply pins, and the constraints of each mode without the sign-off
# installation's helper. Nothing here builds the layout: a level that has
# not been routed is a missing file.
.PHONY: handoff model-check

HANDOFF_ROOT = build/handoff
HANDOFF_LEVELS = rotate_cell celadon_abf
HANDOFF_MODES = func shift
HANDOFF_THREADS = 2
HANDOFF_STA = sta

HANDOFF_BLACK_BOXES_rotate_cell =
HANDOFF_BLACK_BOXES_celadon_abf = abf_pll

handoff_dir = $(HANDOFF_ROOT)/$(1)
handoff_logs = $(HANDOFF_ROOT)/logs/$(1)
handoff_db = $(call layout_results,$(1))/6_final.odb

# The top is timed with the partition's views as handed off.
handoff_libs_rotate_cell = $(call libs_rotate_cell,$(1))
handoff_libs_celadon_abf = $(KIT_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIB_512) $(SRAM_LIB_256) \
  views/abf_pll_$(1).lib $(HANDOFF_ROOT)/rotate_cell/rotate_cell_$(1).lib

HANDOFF_SCRIPTS = flow/handoff.mk flow/scripts/write_views.tcl flow/scripts/rotate_cell_view_check.tcl \
  flow/scripts/handoff_netlist.tcl flow/scripts/handoff_sdc.tcl flow/scripts/handoff_gds.py \
  flow/check/handoff_sdc.tcl flow/check/handoff_budgets.py
HANDOFF_TEXT = $(PNR_VERSION) $(STREAM_VERSION) $(shell $(HANDOFF_STA) -version 2>/dev/null)

handoff_inputs = $(call handoff_db,$(1)) $(FINAL_GDS_$(1)) $(SDC_FUNC_$(1)) $(SDC_SHIFT_$(1)) \
  signoff/$(1).toml $(wildcard signoff/$(1).limits.toml) $(HANDOFF_SCRIPTS) \
  $(foreach corner,$(VIEW_CORNERS),$(RCX_$(corner)) $(call handoff_libs_$(1),$(corner)))

# One session a corner writes the abstract, the Liberty view and the SPEF
# file, as the views of the layout are written.
# $(call handoff_views,LEVEL,CORNER)
handoff_views = CORNER=$(2) LEVEL=$(1) RESULTS=$(call layout_results,$(1)) OUT=$(call handoff_dir,$(1)) \
  SDC=$(call handoff_logs,$(1))/view.sdc LIBS="$(call handoff_libs_$(1),$(2))" RCX_RULES=$(RCX_$(2)) \
  $(call pnr_script_threads,flow/scripts/write_views.tcl,$(call handoff_logs,$(1))/views_$(2).log,$(HANDOFF_THREADS)) \
  && mv $(call handoff_dir,$(1))/views/$(1)_$(2).spef $(call handoff_dir,$(1))/

# The constraints of one mode, with the clock of every port budget named as
# the register pin that the helper picks with all corners loaded
# $(call handoff_sdc,LEVEL,MODE)
handoff_sdc = CORNERS="$(VIEW_CORNERS)" DB=$(call handoff_db,$(1)) SDC=$(SDC_$(call upper_mode,$(2))_$(1)) \
  OUT=$(call handoff_dir,$(1))/$(1).$(2).sdc \
  $(foreach corner,$(VIEW_CORNERS),LIBS_$(corner)="$(call handoff_libs_$(1),$(corner))" \
  SPEF_$(corner)=$(call handoff_dir,$(1))/$(1)_$(corner).spef) \
  $(call pnr_script_threads,flow/scripts/handoff_sdc.tcl,$(call handoff_logs,$(1))/sdc_$(2).log,$(HANDOFF_THREADS))
upper_mode = $(if $(filter func,$(1)),FUNC,SHIFT)

# OpenSTA itself reads the written constraints, since it is what the chip
# times with, and then they are held to the level's port budgets. A warning
# fails the check unless it is a known fault of the committed constraints,
# which is still printed.
HANDOFF_SDC_KNOWN_rotate_cell =
HANDOFF_SDC_KNOWN_celadon_abf =

# $(call handoff_sdc_check,LEVEL,MODE)
handoff_sdc_check = { LEVEL=$(1) KNOWN="$(HANDOFF_SDC_KNOWN_$(1))" LIBS="$(call handoff_libs_$(1),ss_100C_1v60)" \
  NETLIST=$(call handoff_dir,$(1))/$(1).v SDC=$(call handoff_dir,$(1))/$(1).$(2).sdc \
  EFFECTIVE=$(call handoff_logs,$(1))/effective_$(2).sdc \
  $(HANDOFF_STA) -no_splash -exit flow/check/handoff_sdc.tcl > $(call handoff_logs,$(1))/sdc_check_$(2).log 2>&1; \
  status=$$?; grep '^HANDOFF SDC' $(call handoff_logs,$(1))/sdc_check_$(2).log; test $$status -eq 0; } \
  && python3 flow/check/handoff_budgets.py --sdc $(call handoff_logs,$(1))/effective_$(2).sdc --mode $(2) \
  --config signoff/$(1).toml

# A level's views are redone when the content of its database, GDS,
# constraints, scripts or libraries changes. The same sums are taken again
# at the end, so that a database rewritten during the run fails it rather
# than leave views of two layouts.
define handoff_level
$(HANDOFF_ROOT)/stamps/$(1).sha: FORCE | $(SRAM_LIB_512) $(SRAM_LIB_256)
	$$(call stamp,$$(call handoff_inputs,$(1)),$$(HANDOFF_TEXT))

$(HANDOFF_ROOT)/stamps/$(1).done: $(HANDOFF_ROOT)/stamps/$(1).sha
	rm -rf $(call handoff_dir,$(1)) $(call handoff_logs,$(1)) $$@ $(HANDOFF_ROOT)/MANIFEST.txt
	mkdir -p $(call handoff_dir,$(1)) $(call handoff_logs,$(1))
	grep -v '^set_driving_cell' $$(SDC_FUNC_$(1)) > $(call handoff_logs,$(1))/view.sdc
	$$(foreach corner,$$(VIEW_CORNERS),$$(call handoff_views,$(1),$$(corner)) &&) rmdir $(call handoff_dir,$(1))/views
	tclsh flow/scripts/rotate_cell_view_check.tcl $(call handoff_dir,$(1))/$(1)_ss_100C_1v60.lib \
	  $(call handoff_dir,$(1))/$(1)_ff_n40C_1v95.lib $(call handoff_logs,$(1))/view_check.txt
	cat $(call handoff_logs,$(1))/view_check.txt
	DB=$$(call handoff_db,$(1)) NETLIST=$(call handoff_dir,$(1))/$(1).v POWER_NETLIST=$(call handoff_dir,$(1))/$(1).pg.v \
	  $$(call pnr_script_threads,flow/scripts/handoff_netlist.tcl,$(call handoff_logs,$(1))/netlist.log,$$(HANDOFF_THREADS))
	$$(foreach mode,$$(HANDOFF_MODES),$$(call handoff_sdc,$(1),$$(mode)) && $$(call handoff_sdc_check,$(1),$$(mode)) &&) true
	cp $$(FINAL_GDS_$(1)) $(call handoff_dir,$(1))/$(1).gds
	klayout -zz -rd gds=$(call handoff_dir,$(1))/$(1).gds -rd level=$(1) -rd black_boxes="$$(HANDOFF_BLACK_BOXES_$(1))" \
	  -r flow/scripts/handoff_gds.py
	{ echo '$$(HANDOFF_TEXT)'; sha256sum $$(call handoff_inputs,$(1)); } | cmp -s - $$< \
	  || { echo "inputs of the $(1) hand-off changed while it was built"; exit 1; }
	touch $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The top is built after the partition, and must have been placed and merged
# with exactly the partition's views and GDS that are handed off.
$(HANDOFF_ROOT)/stamps/celadon_abf.sha: $(HANDOFF_ROOT)/stamps/rotate_cell.done

handoff_partition_pairs = rotate_cell.lef:$(VIEW_LEF_rotate_cell) rotate_cell.gds:$(FINAL_GDS_rotate_cell) \
  $(foreach corner,$(VIEW_CORNERS),rotate_cell_$(corner).lib:$(VIEW_LIB_rotate_cell_$(corner)))

.PHONY: handoff-partition-match
handoff-partition-match: $(HANDOFF_ROOT)/stamps/rotate_cell.done
	@status=0; \
	for pair in $(handoff_partition_pairs); do \
	  file=$${pair%%:*}; \
	  sum=$$(sha256sum < $(HANDOFF_ROOT)/rotate_cell/$$file | cut -d' ' -f1); \
	  if grep -qsxF "$$sum  $${pair#*:}" $(LAYOUT_ROOT)/stamps/place-celadon_abf.sha $(LAYOUT_ROOT)/stamps/finish-celadon_abf.sha; then \
	    echo "HANDOFF PARTITION $$file as the top was built with it"; \
	  else \
	    echo "HANDOFF PARTITION MISS $$file is not the one the top was built with"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# MANIFEST
# Rewritten on every run, since it records the checkout as it is.
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_ROOT)/stamps/$(level).done) handoff-partition-match
	flow/scripts/handoff_manifest.sh $(HANDOFF_ROOT) build/signoff $(HANDOFF_LEVELS) > $(HANDOFF_ROOT)/MANIFEST.txt.next
	mv -f $(HANDOFF_ROOT)/MANIFEST.txt.next $(HANDOFF_ROOT)/MANIFEST.txt
	sed -n 1,6p $(HANDOFF_ROOT)/MANIFEST.txt

# TIMING MODEL CHECK
# Each level's Liberty view against its routed netlist, parasitics and
# constraints as handed off, one session a corner for each. Each level and
# corner runs even after a miss. MODEL_CHECK_VIEW_CORNER=CORNER takes that
# corner's view at every corner, and MODEL_CHECK_SPEF=no times the netlist
# without parasitics; both must fail, and show that the check can.
MODEL_CHECK_ROOT = $(HANDOFF_ROOT)/model-check
MODEL_CHECK_VIEW_CORNER =
MODEL_CHECK_SPEF = yes

# $(call model_check_view,LEVEL,CORNER)
model_check_view = $(call handoff_dir,$(1))/$(1)_$(or $(MODEL_CHECK_VIEW_CORNER),$(2)).lib

# $(call model_check,SIDE,LEVEL,CORNER)
model_check = SIDE=$(1) CORNER=$(3) LEVEL=$(2) WORK=$(MODEL_CHECK_ROOT)/$(2)/$(3) NETLIST=$(call handoff_dir,$(2))/$(2).v \
  SDC=$(call handoff_dir,$(2))/$(2).func.sdc FIGURES=$(MODEL_CHECK_ROOT)/$(2)/$(3)/netlist.txt \
  REPORT=$(MODEL_CHECK_ROOT)/$(2)/$(3)/report.txt \
  SPEF=$(if $(filter yes,$(MODEL_CHECK_SPEF)),$(call handoff_dir,$(2))/$(2)_$(3).spef) \
  LIBS="$(if $(filter netlist,$(1)),$(call handoff_libs_$(2),$(3)),$(call model_check_view,$(2),$(3)))" \
  $(call pnr_script_threads,flow/check/model_check.tcl,$(MODEL_CHECK_ROOT)/$(2)/$(3)/$(1).log,$(HANDOFF_THREADS))

model-check: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_ROOT)/stamps/$(level).done)
	rm -rf $(MODEL_CHECK_ROOT)
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CORNERS),mkdir -p $(MODEL_CHECK_ROOT)/$(level)/$(corner); \
	  { $(call model_check,netlist,$(level),$(corner)) && $(call model_check,model,$(level),$(corner)); } || status=1; \
	  grep -h '^MODEL' $(MODEL_CHECK_ROOT)/$(level)/$(corner)/netlist.log $(MODEL_CHECK_ROOT)/$(level)/$(corner)/model.log \
	    || tail -5 $(MODEL_CHECK_ROOT)/$(level)/$(corner)/*.log;)) \
	exit $$status
