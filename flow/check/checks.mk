# CHECKS OF THE ROUTED LEVELS
# Flat timing of the top with the four partitions, the layout's own checks
# and a drop screen, on each level's final database. None builds the layout:
# a level that has not been routed is a missing file.
LAYOUT_CHECK_ROOT = build/check
LAYOUT_CHECK_LEVELS = rotate_cell celadon_abf
FINAL_DB_rotate_cell = $(call layout_results,rotate_cell)/6_final.odb
FINAL_DB_celadon_abf = $(call layout_results,celadon_abf)/6_final.odb

.PHONY: flat-timing check-final drop-screen extract-rotate_cell extract-celadon_abf

# EXTRACTION
# Netlist and parasitics at three corners from each level's final database
define extract_level
$(LAYOUT_CHECK_ROOT)/$(1)/slow.spef: $$(FINAL_DB_$(1)) flow/check/extract.tcl
	mkdir -p $(LAYOUT_CHECK_ROOT)/$(1)
	DB=$$(FINAL_DB_$(1)) NETLIST=$(LAYOUT_CHECK_ROOT)/$(1)/final.v SPEF_SLOW=$(LAYOUT_CHECK_ROOT)/$(1)/slow.spef.next \
	  SPEF_FAST=$(LAYOUT_CHECK_ROOT)/$(1)/fast.spef SPEF_TYPICAL=$(LAYOUT_CHECK_ROOT)/$(1)/typical.spef \
	  $$(call pnr_script,flow/check/extract.tcl,$(LAYOUT_CHECK_ROOT)/$(1)/extract.log) || { tail -20 $(LAYOUT_CHECK_ROOT)/$(1)/extract.log; exit 1; }
	mv -f $(LAYOUT_CHECK_ROOT)/$(1)/slow.spef.next $$@

$(LAYOUT_CHECK_ROOT)/$(1)/fast.spef $(LAYOUT_CHECK_ROOT)/$(1)/typical.spef $(LAYOUT_CHECK_ROOT)/$(1)/final.v: $(LAYOUT_CHECK_ROOT)/$(1)/slow.spef

extract-$(1): $(LAYOUT_CHECK_ROOT)/$(1)/slow.spef
endef
$(foreach level,$(LAYOUT_CHECK_LEVELS),$(eval $(call extract_level,$(level))))

# FLAT TIMING
# One session for each mode and corner. The slow corner takes the maximum
# parasitics, the fast one the minimum.
FLAT_MODES = func shift
FLAT_CORNERS = ss_100C_1v60 ff_n40C_1v95
flat_spef_ss_100C_1v60 = slow
flat_spef_ff_n40C_1v95 = fast
flat_libs = $(KIT_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIB_512) $(SRAM_LIB_256) views/abf_pll_$(1).lib
FLAT_INPUTS = $(foreach level,$(LAYOUT_CHECK_LEVELS),$(LAYOUT_CHECK_ROOT)/$(level)/slow.spef) $(SRAM_LIB_512) $(SRAM_LIB_256)

# $(call flat_session,MODE,CORNER)
flat_session = MODE=$(1) CORNER=$(2) LIBS="$(call flat_libs,$(2))" SDC=constraints/celadon_abf.$(1).sdc \
  TOP_NETLIST=$(LAYOUT_CHECK_ROOT)/celadon_abf/final.v PARTITION_NETLIST=$(LAYOUT_CHECK_ROOT)/rotate_cell/final.v \
  TOP_SPEF=$(LAYOUT_CHECK_ROOT)/celadon_abf/$(flat_spef_$(2)).spef PARTITION_SPEF=$(LAYOUT_CHECK_ROOT)/rotate_cell/$(flat_spef_$(2)).spef \
  REPORT=$(LAYOUT_CHECK_ROOT)/flat/$(1)_$(2).txt $(call pnr_script,flow/check/flat_timing.tcl,$(LAYOUT_CHECK_ROOT)/flat/$(1)_$(2).log)

# Every session runs, and the target fails if any of them has a miss.
flat-timing: $(FLAT_INPUTS)
	mkdir -p $(LAYOUT_CHECK_ROOT)/flat
	status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,$(mode),$(corner)) || status=1; grep '^FLAT' $(LAYOUT_CHECK_ROOT)/flat/$(mode)_$(corner).log;)) \
	exit $$status

# LAYOUT CHECKS
# The floorplan and scan checks of placement again on each routed DEF, with
# the routed ones added.
final_check = LEVEL=$(1) STAGE=final OUT=$(LAYOUT_CHECK_ROOT)/$(1) DEF=$(FINAL_DEF_$(1)) LEFS="$(lefs_$(1))" \
  LIBS="$(call libs_$(1),ss_100C_1v60)" SDC=$(SDC_FUNC_$(1)) \
  $(call pnr_script,flow/check/check_layout.tcl,$(LAYOUT_CHECK_ROOT)/$(1)/check_final.log)

.PHONY: check-final-rotate_cell check-final-celadon_abf

# The DEFs are tested, not made, so that a check never starts the layout.
define check_final_level
check-final-$(1):
	test -f $$(FINAL_DEF_$(1))
	mkdir -p $(LAYOUT_CHECK_ROOT)/$(1)
	status=0; \
	$$(call final_check,$(1)) || status=1; \
	grep '^CHECK' $(LAYOUT_CHECK_ROOT)/$(1)/check_final.log; \
	exit $$$$status
endef
$(foreach level,$(LAYOUT_CHECK_LEVELS),$(eval $(call check_final_level,$(level))))

# Both levels run, and the target fails if either has a miss.
check-final:
	status=0; \
	$(MAKE) --no-print-directory check-final-rotate_cell || status=1; \
	$(MAKE) --no-print-directory check-final-celadon_abf || status=1; \
	exit $$status

# DROP SCREEN
# Static drop of each level's routed grid at a fixed activity, printed and
# not judged: sign-off's ir check is the measure. The screen fails only when
# it cannot run. The partition is fed where the top's met5 reaches its met4
# pins. Those feed points are read from the top's placed database, since the
# top's grid is drawn with its floorplan and routing leaves it as it is. The
# partition's run then gives the power of each of its instances at the top.
TOP_GRID_DB = $(call layout_results,celadon_abf)/3_place.odb

drop_screen = LEVEL=$(1) OUT=$(LAYOUT_CHECK_ROOT)/$(1) DB=$(FINAL_DB_$(1)) SPEF=$(LAYOUT_CHECK_ROOT)/$(1)/typical.spef \
  LIBS="$(call libs_$(1),tt_025C_1v80)" SDC=$(SDC_FUNC_$(1)) FEEDS=$(LAYOUT_CHECK_ROOT)/feeds \
  PARTITION_POWER=$(LAYOUT_CHECK_ROOT)/rotate_cell/cell_power.txt \
  $(call pnr_script,flow/check/ir_drop.tcl,$(LAYOUT_CHECK_ROOT)/$(1)/ir_drop.log)

.PHONY: drop-screen-rotate_cell drop-screen-celadon_abf

drop-screen-rotate_cell: $(LAYOUT_CHECK_ROOT)/rotate_cell/slow.spef $(TOP_GRID_DB)
	mkdir -p $(LAYOUT_CHECK_ROOT)/feeds
	DB=$(TOP_GRID_DB) OUT=$(LAYOUT_CHECK_ROOT)/feeds $(call pnr_script,flow/check/partition_feeds.tcl,$(LAYOUT_CHECK_ROOT)/feeds/feeds.log)
	$(call drop_screen,rotate_cell) || { grep '^SCREEN' $(LAYOUT_CHECK_ROOT)/rotate_cell/ir_drop.log; exit 1; }
	grep '^SCREEN' $(LAYOUT_CHECK_ROOT)/rotate_cell/ir_drop.log

# The top's run takes the partition's power, so the partition goes first.
drop-screen-celadon_abf: $(LAYOUT_CHECK_ROOT)/celadon_abf/slow.spef drop-screen-rotate_cell
	$(call drop_screen,celadon_abf) || { grep '^SCREEN' $(LAYOUT_CHECK_ROOT)/celadon_abf/ir_drop.log; exit 1; }
	grep '^SCREEN' $(LAYOUT_CHECK_ROOT)/celadon_abf/ir_drop.log

drop-screen: drop-screen-celadon_abf
