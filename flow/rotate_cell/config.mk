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
# The plan's 635 um width, and a height that gives the routed cells of the
# 635 x 800 um block (318,395 um2 with taps) 60% of the core: 311 rows, a
# 635 x 851.36 um die. The core keeps one row and six sites clear of the
# edge for the pins.
export DIE_AREA = 0 0 635 851.36
export CORE_AREA = 2.76 2.72 632.24 848.64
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
# Global placement weights nets by timing but keeps none of its own sizing
# and buffering, which added 9,640 to 10,960 um2 (3.4 to 3.9%) and left
# slack that the setup repair after legalization then gave back. Ports get
# no buffers, since every port is registered at the boundary. Together they
# take the partition from 61.0% to 60.2% at placement.
export GPL_KEEP_OVERFLOW = 0
export DONT_BUFFER_PORTS = 1
# Outputs whose register also feeds other pins get a buffer of their own
# (flow/scripts/rotate_cell_port_buffers.tcl).
export PRE_DETAIL_PLACE_TCL = $(LAYOUT_SCRIPTS)/rotate_cell_port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_SCRIPTS)/place_repair.tcl

# CLOCK TREE
# The port budgets follow the tree, so timing is repaired only behind it,
# once the constraints are read again (flow/scripts/post_cts.tcl). The
# constraints' own file is passed under a name of ours, since the flow
# clears SDC_FILE by then.
export LEVEL_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built of the kit's clock buffers alone. Left to choose, the
# tree builder took plain buffers and inverters for one netlist, and the
# clock pins' slew at the typical corner reached 158 ps against 150.
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 \
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/tie_padding.tcl
export POST_CTS_TCL = $(LAYOUT_SCRIPTS)/post_cts.tcl
# Scan inputs timed for hold behind the tree
export SCAN_INPUTS = scan_in[*]
# Hold is repaired to 0.10 ns at the fast corner, behind the tree and on the
# global routes. On the routes of sign-rc15, sign-off read hold up to 0.08
# ns below the global routes' estimate (0.06 ns on scan links), so this
# leaves about 0.02 ns. The 0.15 ns taken before padded about 800 scan
# links that met hold by 0.12 to 0.15 ns.
export HOLD_SLACK_MARGIN = 0.10

# ROUTING
# The repair on the global routes is the partition's own hook, which keeps
# setup repair to the failing paths and buffers the inputs that hold repair
# left bare. Its setup margin covers the 0.10 ns by which sign-off read the
# worst path below the global routes' estimate on one of these layouts.
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/tie_padding.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_SETUP_MARGIN = 0.1
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/rotate_cell_global_route.tcl
# After detailed routing, timing is repaired once more on the routes with
# extracted parasitics (the router's own repair, named by the tools' make
# include). Flat timing extracts the routes the same way, and without this
# step it read the path into ram_re_rd_addr[3] at -0.079 ns where sign-off's
# own extraction read +0.155 ns.
export POST_DETAIL_ROUTE_TCL = $(ROUTED_REPAIR_TCL)

# FINISH
export PWR_NETS_VOLTAGES = vccd1 1.8
export GND_NETS_VOLTAGES = vssd1 0.0
