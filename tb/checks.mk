# SIMULATION CHECKS
SIM_CHECK_ROOT = build/scan
KIT_CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
KIT_SRAM_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

# The kit's SRAM models print every access, which the logs leave out.
SRAM_ACCESS_LINES = '^ +[0-9]+ (Reading|Writing) '

SIM_CHECK_LEVELS = rotate_cell celadon_abf

.PHONY: scan-sim four-state $(foreach level,$(SIM_CHECK_LEVELS),scan-sim-$(level) four-state-$(level))

# SCAN SHIFT
# SCAN_FAULT=open, swap or pll runs the check on a copy of the level's own
# netlist with that fault, written under the run folder.
SCAN_FAULT ?=
scan_chain_list = $(LAYOUT_ROOT)/$(1)/flow/reports/sky130hd/$(1)/base/scan_chains.txt
scan_folder = $(SIM_CHECK_ROOT)/$(1)$(if $(SCAN_FAULT),-$(SCAN_FAULT))
scan_netlist = $(if $(SCAN_FAULT),$(call scan_folder,$(1))/layout.v,$(LAYOUT_NETLIST_$(1)))

SCAN_FILES_rotate_cell = $(KIT_CELL_MODELS) $(call scan_netlist,rotate_cell) \
  tb/scan/scan_shifter.sv tb/scan/rotate_cell_scan_tb.sv
SCAN_FILES_celadon_abf = $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(PLL_MODEL) $(LAYOUT_NETLIST_rotate_cell) \
  $(call scan_netlist,celadon_abf) tb/scan/scan_shifter.sv tb/scan/celadon_abf_scan_tb.sv

SCAN_REPORT_rotate_cell = --plan flow/rotate_cell/scan_plan.tcl --chains $(call scan_chain_list,rotate_cell)
SCAN_REPORT_celadon_abf = --plan flow/celadon_abf/scan_plan.tcl --chains $(call scan_chain_list,celadon_abf) \
  --partition-plan flow/rotate_cell/scan_plan.tcl --partition-chains $(call scan_chain_list,rotate_cell) --partitions 4

define scan_level
scan-sim-$(1):
	rm -rf $(call scan_folder,$(1))
	mkdir -p $(call scan_folder,$(1))
	$(if $(SCAN_FAULT),python3 tb/scan/netlist_fault.py $(LAYOUT_NETLIST_$(1)) $(call scan_netlist,$(1)) $(SCAN_FAULT))
	ls $$(SCAN_FILES_$(1)) > /dev/null
	printf '%s\n' $$(SCAN_FILES_$(1)) > $(call scan_folder,$(1))/files.f
	start=$$$$(date +%s); \
	$$(call simulate_netlist,$(1)_scan_tb,$(call scan_folder,$(1))/files.f) 2>&1 | grep -v -E $(SRAM_ACCESS_LINES) > $(call scan_folder,$(1))/sim.log; \
	status=$$$${PIPESTATUS[0]}; \
	echo "simulation exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	python3 tb/scan/scan_report.py $(call scan_folder,$(1))/sim.log $$(SCAN_REPORT_$(1)) && test $$$$status -eq 0
endef
$(foreach level,$(SIM_CHECK_LEVELS),$(eval $(call scan_level,$(level))))

scan-sim: $(foreach level,$(SIM_CHECK_LEVELS),scan-sim-$(level))

# FOUR-STATE RESET
# FOUR_STATE_ARGS passes plusargs to the bench, such as +power_reset_ns=0
# for a run with no power-up reset. FOUR_STATE_FAULT=FILE:REGISTER runs it on
# a copy of the RTL in which that register has no reset.
FOUR_STATE_ARGS ?=
FOUR_STATE_FAULT ?=
four_state_folder = $(SIM_CHECK_ROOT)/four_state/$(1)$(if $(FOUR_STATE_FAULT)$(FOUR_STATE_ARGS),-fault)
fault_file = $(word 1,$(subst :, ,$(FOUR_STATE_FAULT)))
fault_register = $(word 2,$(subst :, ,$(FOUR_STATE_FAULT)))
four_state_design = $(foreach file,$(call design_files,$(1)),$(if $(filter $(file),$(fault_file)),$(call four_state_folder,$(1))/$(notdir $(file)),$(file)))

FOUR_STATE_FILES_rotate_cell = $(KIT_CELL_MODELS) $(call four_state_design,rotate_cell) tb/scan/rotate_cell_four_state_tb.sv
FOUR_STATE_FILES_celadon_abf = $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(PLL_MODEL) $(call four_state_design,celadon_abf) \
  tb/scan/celadon_abf_four_state_tb.sv

define four_state_level
four-state-$(1):
	rm -rf $(call four_state_folder,$(1))
	mkdir -p $(call four_state_folder,$(1))
	$(if $(FOUR_STATE_FAULT),python3 tb/scan/rtl_fault.py $(fault_file) $(fault_register) $(call four_state_folder,$(1))/$(notdir $(fault_file)))
	ls $$(FOUR_STATE_FILES_$(1)) > /dev/null
	printf '%s\n' $$(FOUR_STATE_FILES_$(1)) > $(call four_state_folder,$(1))/files.f
	start=$$$$(date +%s); \
	$$(call simulate_four_state,$(1)_four_state_tb,$(call four_state_folder,$(1))/files.f,1,$(FOUR_STATE_ARGS)) 2>&1 | grep -v -E $(SRAM_ACCESS_LINES) > $(call four_state_folder,$(1))/sim.log; \
	status=$$$${PIPESTATUS[0]}; \
	echo "simulation exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	grep -E '^(reset|resets|idle|snap_ready|checks|UNKNOWN|ERROR|FOUR-STATE)' $(call four_state_folder,$(1))/sim.log | uniq -c | head -40; \
	test $$$$status -eq 0 && grep -q '^FOUR-STATE PASS$$$$' $(call four_state_folder,$(1))/sim.log && ! grep -q '^ERROR' $(call four_state_folder,$(1))/sim.log
endef
$(foreach level,$(SIM_CHECK_LEVELS),$(eval $(call four_state_level,$(level))))

four-state: $(foreach level,$(SIM_CHECK_LEVELS),four-state-$(level))
