export PLATFORM = sky130hd
export DESIGN_NAME = rotate_cell
export DESIGN_NICKNAME = rotate_cell
export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LAYOUT_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/rotate_cell/rotate_cell.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/rotate_cell.func.sdc

# CORNERS
# Placement repairs at the slow corner with the fast one loaded for hold.
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS ?= ss_100C_1v60 ff_n40C_1v95
export SS_100C_1V60_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
export TT_025C_1V80_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib
export FF_N40C_1V95_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export LIB_FILES = $(SS_100C_1V60_LIB_FILES)

# FLOORPLAN
# The outline is the plan's 635 x 800 um. The core keeps one row and six
# sites clear of the edge for the pins.
export DIE_AREA = 0 0 635 800
export CORE_AREA = 2.76 2.72 632.24 797.28
export FOOTPRINT_TCL = $(LAYOUT_SCRIPTS)/rotate_cell_pins.tcl
export PDN_TCL = $(LAYOUT_SCRIPTS)/rotate_cell_pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# SCAN
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_SCRIPTS)/scan_stitch.tcl
export SCAN_PLAN = $(PROJECT_ROOT)/flow/rotate_cell/scan_plan.tcl

# PLACEMENT
export PLACE_DENSITY = 0.65
export PRE_DETAIL_PLACE_TCL = $(LAYOUT_SCRIPTS)/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_SCRIPTS)/place_repair.tcl
