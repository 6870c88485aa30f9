# LAYOUT FILES
# The synthesis netlists that the layout reads, and the layout files that
# sign-off, equivalence and the early checks read back.
LAYOUT_ROOT = build/layout

SYNTH_NETLIST_rotate_cell = build/synth/rotate_cell/rotate_cell.v
SYNTH_NETLIST_celadon_abf = build/synth/celadon_abf/celadon_abf.v

PLACED_DEF_rotate_cell = $(LAYOUT_ROOT)/rotate_cell/3_place.def
PLACED_DEF_celadon_abf = $(LAYOUT_ROOT)/celadon_abf/3_place.def

# Last netlist of the flow, with scan stitched, from each level's routed
# database
LAYOUT_NETLIST_rotate_cell = $(LAYOUT_ROOT)/rotate_cell/6_final.v
LAYOUT_NETLIST_celadon_abf = $(LAYOUT_ROOT)/celadon_abf/6_final.v

FINAL_DEF_rotate_cell = $(LAYOUT_ROOT)/rotate_cell/6_final.def
FINAL_DEF_celadon_abf = $(LAYOUT_ROOT)/celadon_abf/6_final.def
FINAL_GDS_rotate_cell = $(LAYOUT_ROOT)/rotate_cell/6_final.gds
FINAL_GDS_celadon_abf = $(LAYOUT_ROOT)/celadon_abf/6_final.gds

# Views of the partition for the top, one Liberty file a corner
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_LEF_rotate_cell = $(LAYOUT_ROOT)/rotate_cell/rotate_cell.lef
VIEW_LIB_rotate_cell_ss_100C_1v60 = $(LAYOUT_ROOT)/rotate_cell/rotate_cell_ss_100C_1v60.lib
VIEW_LIB_rotate_cell_tt_025C_1v80 = $(LAYOUT_ROOT)/rotate_cell/rotate_cell_tt_025C_1v80.lib
VIEW_LIB_rotate_cell_ff_n40C_1v95 = $(LAYOUT_ROOT)/rotate_cell/rotate_cell_ff_n40C_1v95.lib

# Run-time copies of the SRAM LEFs with antenna gate areas on their inputs
KIT_COPY_DIR = build/kit
SRAM_LEF_512 = $(KIT_COPY_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_LEF_256 = $(KIT_COPY_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Run-time copies of the SRAM Liberty files without the 0.04 ns pin slew
# limit, which no kit cell meets; the SDC holds those pins to its own limit.
SRAM_LIB_512 = $(KIT_COPY_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LIB_256 = $(KIT_COPY_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Constraints by level and mode
SDC_FUNC_rotate_cell = constraints/rotate_cell.func.sdc
SDC_SHIFT_rotate_cell = constraints/rotate_cell.shift.sdc
SDC_FUNC_celadon_abf = constraints/celadon_abf.func.sdc
SDC_SHIFT_celadon_abf = constraints/celadon_abf.shift.sdc

# LAYOUT TARGETS
.PHONY: place-rotate_cell place-celadon_abf route-rotate_cell
.PHONY: layout-rotate_cell views-rotate_cell check-layout picture-celadon_abf ir-celadon_abf
.PHONY: route-trial-rotate_cell route-trial-celadon_abf

# Threads for each level; the two levels run side by side.
LAYOUT_CORES_rotate_cell = 4
LAYOUT_CORES_celadon_abf = 8

# Stages of the flow in order. LAYOUT_START=STEP (for example 3_3_place_gp)
# starts again from a saved stage once the stages before it are unchanged.
PLACE_STEPS = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  2_floorplan 2_floorplan.sdc 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized \
  3_5_place_dp 3_place 3_place.sdc
ROUTE_STEPS = 4_1_cts 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 5_route.sdc
FINISH_STEPS = 6_1_fill 6_1_fill.sdc 6_final.sdc 6_report
LAYOUT_START ?=
steps_from = $(if $(filter $(LAYOUT_START),$(1)),$(wordlist $(call step_index,$(LAYOUT_START),$(1)),$(words $(1)),$(1)),$(1))
step_index = $(firstword $(foreach index,$(shell seq $(words $(2))),$(if $(filter $(1),$(word $(index),$(2))),$(index))))

layout_flow_dir = $(LAYOUT_ROOT)/$(1)/flow
layout_results = $(LAYOUT_ROOT)/$(1)/flow/results/sky130hd/$(1)/base
layout_args = DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(call layout_flow_dir,$(1)) NUM_CORES=$(LAYOUT_CORES_$(1))

# Liberty files by level and corner, for the scripts run outside the flow
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
libs_rotate_cell = $(KIT_LIB_DIR)/sky130_fd_sc_hd__$(1).lib
libs_celadon_abf = $(KIT_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIB_512) $(SRAM_LIB_256) \
  views/abf_pll_$(1).lib $(VIEW_LIB_rotate_cell_$(1))
lefs_celadon_abf = $(SRAM_LEF_512) $(SRAM_LEF_256) views/abf_pll.lef $(VIEW_LEF_rotate_cell)

# Scripts that each level's placement reads
PLACE_SCRIPTS = $(addprefix flow/scripts/,pin_utils.tcl scan_swap.tcl scan_stitch.tcl scan_utils.tcl \
  tie_padding.tcl place_repair.tcl report_placed.tcl)
PLACE_SCRIPTS_rotate_cell = $(PLACE_SCRIPTS) $(addprefix flow/scripts/,rotate_cell_pins.tcl rotate_cell_pdn.tcl \
  rotate_cell_port_buffers.tcl)
PLACE_SCRIPTS_celadon_abf = $(PLACE_SCRIPTS) $(wildcard flow/scripts/celadon_abf_*.tcl) flow/scripts/tapcell.tcl flow/scripts/band_join.tcl \
  flow/scripts/macro_blockages.tcl
LAYOUT_INPUTS_rotate_cell = $(SYNTH_NETLIST_rotate_cell) $(SDC_FUNC_rotate_cell) $(wildcard flow/rotate_cell/*) $(PLACE_SCRIPTS_rotate_cell)
LAYOUT_INPUTS_celadon_abf = $(SYNTH_NETLIST_celadon_abf) $(SDC_FUNC_celadon_abf) $(wildcard flow/celadon_abf/*) $(PLACE_SCRIPTS_celadon_abf) \
  $(SRAM_LEF_512) $(SRAM_LEF_256) $(SRAM_LIB_512) $(SRAM_LIB_256) views/abf_pll.lef \
  $(VIEW_LEF_rotate_cell) $(foreach corner,$(VIEW_CORNERS),$(VIEW_LIB_rotate_cell_$(corner)) views/abf_pll_$(corner).lib)

# $(call run_steps,LEVEL,STEPS)
define run_steps
	$(LAYOUT_FLOW) $(call layout_args,$(1)) $(addprefix do-,$(call steps_from,$(2)))
endef

# The flow takes the synthesized netlist and the functional constraints as
# its synthesis results.
define place_level
# The inputs are built first, since the stamp reads them.
$(LAYOUT_ROOT)/stamps/place-$(1).sha: FORCE $$(LAYOUT_INPUTS_$(1))
	$$(call stamp,$$(LAYOUT_INPUTS_$(1)),$$(PNR_VERSION))

$$(PLACED_DEF_$(1)): $(LAYOUT_ROOT)/stamps/place-$(1).sha | $$(LAYOUT_INPUTS_$(1))
	mkdir -p $(call layout_results,$(1)) $(LAYOUT_ROOT)/$(1)/reports
	cp $$(SYNTH_NETLIST_$(1)) $(call layout_results,$(1))/1_2_yosys.v
	cp $$(SDC_FUNC_$(1)) $(call layout_results,$(1))/1_2_yosys.sdc
	$$(call run_steps,$(1),$$(PLACE_STEPS))
	LEVEL=$(1) RESULTS=$(call layout_results,$(1)) OUT=$(LAYOUT_ROOT)/$(1) SDC=$$(SDC_FUNC_$(1)) \
	  LIBS="$$(call libs_$(1),ss_100C_1v60)" $$(call pnr_script,flow/scripts/report_placed.tcl,$(LAYOUT_ROOT)/$(1)/reports/placed.log)
	cat $(LAYOUT_ROOT)/$(1)/reports/placed_timing.txt

place-$(1): $$(PLACED_DEF_$(1))
endef
$(foreach level,rotate_cell celadon_abf,$(eval $(call place_level,$(level))))

# ROUTE AND FINISH OF THE PARTITION
# Each stage has a stamp that sums its inputs and the stamp of the stage
# before it, so a stage is redone only when the content of what it reads
# changes.
ROUTED_ODB_rotate_cell = $(call layout_results,rotate_cell)/5_route.odb
ROUTE_DRC_rotate_cell = $(LAYOUT_ROOT)/rotate_cell/flow/reports/sky130hd/rotate_cell/base/5_route_drc.rpt
ROUTE_INPUTS_rotate_cell = $(LAYOUT_ROOT)/stamps/place-rotate_cell.sha $(PLACED_DEF_rotate_cell) \
  $(addprefix flow/scripts/,post_cts.tcl rotate_cell_global_route.tcl antenna_repair.tcl tie_padding.tcl) \
  $(GLOBAL_ROUTE_REPAIR_TCL) $(ROUTED_REPAIR_TCL)
FINISH_INPUTS_rotate_cell = $(LAYOUT_ROOT)/stamps/route-rotate_cell.sha flow/scripts/rotate_cell_gds_pins.py

$(LAYOUT_ROOT)/stamps/route-rotate_cell.sha: FORCE $(PLACED_DEF_rotate_cell)
	$(call stamp,$(ROUTE_INPUTS_rotate_cell),$(PNR_VERSION))

# The partition's routes must end with no router violation.
$(ROUTED_ODB_rotate_cell): $(LAYOUT_ROOT)/stamps/route-rotate_cell.sha
	rm -f $(ROUTE_DRC_rotate_cell)
	$(call run_steps,rotate_cell,$(ROUTE_STEPS))
	test -f $(ROUTE_DRC_rotate_cell)
	violations=$$(grep -c '^violation type' $(ROUTE_DRC_rotate_cell)); \
	  echo "router violations: $$violations"; test $$violations -eq 0

route-rotate_cell: $(ROUTED_ODB_rotate_cell)

STREAM_VERSION := $(shell klayout -v 2>/dev/null)

$(LAYOUT_ROOT)/stamps/finish-rotate_cell.sha: FORCE $(ROUTED_ODB_rotate_cell)
	$(call stamp,$(FINISH_INPUTS_rotate_cell),$(PNR_VERSION) $(STREAM_VERSION))

# The final netlist keeps the stitched scan chains and leaves out fill and
# taps. The GDS is streamed by the flow and then gets its pins as metal.
$(FINAL_GDS_rotate_cell): $(LAYOUT_ROOT)/stamps/finish-rotate_cell.sha
	$(call run_steps,rotate_cell,$(FINISH_STEPS) gds)
	cp $(call layout_results,rotate_cell)/6_final.def $(FINAL_DEF_rotate_cell)
	cp $(call layout_results,rotate_cell)/6_final.v $(LAYOUT_NETLIST_rotate_cell)
	klayout -zz -rd source=$(call layout_results,rotate_cell)/6_final.gds -rd target=$@ \
	  -r flow/scripts/rotate_cell_gds_pins.py

$(FINAL_DEF_rotate_cell) $(LAYOUT_NETLIST_rotate_cell): $(FINAL_GDS_rotate_cell)

layout-rotate_cell: $(FINAL_GDS_rotate_cell)

# ROUTABILITY AT PLACEMENT
top_layer_rotate_cell = met4
top_layer_celadon_abf = met5

define route_trial
route-trial-$(1): $$(PLACED_DEF_$(1))
	MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=$$(top_layer_$(1)) MIN_CLK_ROUTING_LAYER=met3 \
	  RESULTS=$(call layout_results,$(1)) OUT=$(LAYOUT_ROOT)/$(1) SDC=$$(SDC_FUNC_$(1)) LIBS="$$(call libs_$(1),ss_100C_1v60)" \
	  $$(call pnr_script,flow/scripts/route_trial.tcl,$(LAYOUT_ROOT)/$(1)/reports/route_trial.log)
	grep -A10 'Final congestion report' $(LAYOUT_ROOT)/$(1)/reports/route_trial.log
endef
$(foreach level,rotate_cell celadon_abf,$(eval $(call route_trial,$(level))))

# CLOCK TREE AND ROUTING CHECK
# Not in CI yet. Timing behind the partition's tree at both corners, from
# the tree step's database, and the router's violation count.
.PHONY: route-check-rotate_cell
route-check-rotate_cell: route-rotate_cell
	LEVEL=rotate_cell RESULTS=$(call layout_results,rotate_cell) OUT=$(LAYOUT_ROOT)/rotate_cell SDC=$(SDC_FUNC_rotate_cell) \
	  LIBS_ss_100C_1v60="$(call libs_rotate_cell,ss_100C_1v60)" LIBS_ff_n40C_1v95="$(call libs_rotate_cell,ff_n40C_1v95)" \
	  $(call pnr_script,flow/scripts/report_cts.tcl,$(LAYOUT_ROOT)/rotate_cell/reports/cts_timing.log)
	cat $(LAYOUT_ROOT)/rotate_cell/reports/cts_timing.txt
	drc=$(LAYOUT_ROOT)/rotate_cell/flow/reports/sky130hd/rotate_cell/base/5_route_drc.rpt; \
	  test -f $$drc && echo "router violations: $$(grep -c '^violation type' $$drc)"

# PARTITION VIEWS
# One session a corner, so that each view keeps its own corner's delays, on
# the routed database with its wires extracted by that corner's rules, and
# constraints without the driving cells, which the top supplies itself.
VIEW_SDC_rotate_cell = $(LAYOUT_ROOT)/rotate_cell/view.sdc
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_ss_100C_1v60 = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
RCX_tt_025C_1v80 = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
RCX_ff_n40C_1v95 = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
VIEW_INPUTS_rotate_cell = $(LAYOUT_ROOT)/stamps/finish-rotate_cell.sha $(VIEW_SDC_rotate_cell) flow/scripts/write_views.tcl \
  flow/scripts/rotate_cell_view_check.tcl \
  $(foreach corner,$(VIEW_CORNERS),$(RCX_$(corner)) $(call libs_rotate_cell,$(corner)))

$(VIEW_SDC_rotate_cell): $(SDC_FUNC_rotate_cell)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	test $$(grep -c '^set_driving_cell' $@) -eq 0

$(LAYOUT_ROOT)/stamps/views-rotate_cell.sha: FORCE $(FINAL_GDS_rotate_cell) $(VIEW_SDC_rotate_cell)
	$(call stamp,$(VIEW_INPUTS_rotate_cell),$(PNR_VERSION))

# The fast view must give the fast clock-to-output; a session with more
# than one corner loaded gives every view the slow one.
$(VIEW_LEF_rotate_cell): $(LAYOUT_ROOT)/stamps/views-rotate_cell.sha
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) LEVEL=rotate_cell RESULTS=$(call layout_results,rotate_cell) \
	  OUT=$(LAYOUT_ROOT)/rotate_cell SDC=$(VIEW_SDC_rotate_cell) LIBS="$(call libs_rotate_cell,$(corner))" RCX_RULES=$(RCX_$(corner)) \
	  $(call pnr_script,flow/scripts/write_views.tcl,$(LAYOUT_ROOT)/rotate_cell/reports/views_$(corner).log) &&) true
	tclsh flow/scripts/rotate_cell_view_check.tcl $(VIEW_LIB_rotate_cell_ss_100C_1v60) $(VIEW_LIB_rotate_cell_ff_n40C_1v95) \
	  $(LAYOUT_ROOT)/rotate_cell/reports/view_check.txt
	cat $(LAYOUT_ROOT)/rotate_cell/reports/view_check.txt

$(foreach corner,$(VIEW_CORNERS),$(VIEW_LIB_rotate_cell_$(corner))): $(VIEW_LEF_rotate_cell)

views-rotate_cell: $(VIEW_LEF_rotate_cell)

# KIT LIBERTY COPIES
$(KIT_COPY_DIR)/%_TT_1p8V_25C.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/^ *max_transition *: *0.04 *;/d' $< > $@
	test $$(grep -c 'max_transition *: *0.04' $@) -eq 0

# PICTURE AND GRID RUN
# The picture is drawn by openroad, which cannot read the router's database,
# so it starts from the placed DEF.
picture-celadon_abf: $(PLACED_DEF_celadon_abf)
	DEF=$(PLACED_DEF_celadon_abf) LEFS="$(lefs_celadon_abf)" PICTURE=runs/celadon_abf_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/scripts/picture.tcl \
	  > $(LAYOUT_ROOT)/celadon_abf/reports/picture.log 2>&1

# The partition's run gives the power that each of its instances draws in
# the top's run.
.PHONY: ir-rotate_cell
ir-rotate_cell: $(PLACED_DEF_rotate_cell)
	LEVEL=rotate_cell RESULTS=$(call layout_results,rotate_cell) OUT=$(LAYOUT_ROOT)/rotate_cell SDC=$(SDC_FUNC_rotate_cell) \
	  LIBS="$(call libs_rotate_cell,tt_025C_1v80)" PARTITION_POWER=0 \
	  $(call pnr_script,flow/scripts/power_grid.tcl,$(LAYOUT_ROOT)/rotate_cell/reports/power_grid.log)
	cat $(LAYOUT_ROOT)/rotate_cell/reports/power_grid.txt

ir-celadon_abf: $(PLACED_DEF_celadon_abf) ir-rotate_cell
	LEVEL=celadon_abf RESULTS=$(call layout_results,celadon_abf) OUT=$(LAYOUT_ROOT)/celadon_abf SDC=$(SDC_FUNC_celadon_abf) \
	  LIBS="$(call libs_celadon_abf,tt_025C_1v80)" \
	  PARTITION_POWER=$$(awk '/^cell_power_mw/ { print $$2 / 1000.0 }' $(LAYOUT_ROOT)/rotate_cell/reports/power_grid.txt) \
	  $(call pnr_script,flow/scripts/power_grid.tcl,$(LAYOUT_ROOT)/celadon_abf/reports/power_grid.log)
	cat $(LAYOUT_ROOT)/celadon_abf/reports/power_grid.txt

# FLOORPLAN AND SCAN CHECK
# Both levels are checked, and the target fails if either has a miss.
lefs_rotate_cell =

# $(call check_level,LEVEL)
check_level = LEVEL=$(1) OUT=$(LAYOUT_ROOT)/$(1) DEF=$(PLACED_DEF_$(1)) LEFS="$(lefs_$(1))" LIBS="$(call libs_$(1),ss_100C_1v60)" SDC=$(SDC_FUNC_$(1)) \
  $(call pnr_script,flow/check/check_layout.tcl,$(LAYOUT_ROOT)/$(1)/reports/check.log)

check-layout: $(PLACED_DEF_rotate_cell) $(PLACED_DEF_celadon_abf)
	status=0; \
	$(call check_level,rotate_cell) || status=1; \
	grep '^CHECK' $(LAYOUT_ROOT)/rotate_cell/reports/check.log; \
	$(call check_level,celadon_abf) || status=1; \
	grep '^CHECK' $(LAYOUT_ROOT)/celadon_abf/reports/check.log; \
	exit $$status
