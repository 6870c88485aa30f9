# SYNTHESIS
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# $(call synthesize,TOP,OUT,SDC,FILE_LIST,BOX_WORDS)
# The partition is synthesized at high effort, which also builds at medium
# effort and keeps the better netlist; the top stays at medium.
SYNTH_OPTIONS_rotate_cell = -effort high
synthesize = $(SYNTH) --run-record $(2)/run.json $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) $(SYNTH_OPTIONS_$(1)) > $(2)/synth.log 2>&1

# $(call synth_summary,RUN_FOLDER): the run's closing figures
synth_summary = grep -h "FLOW-040" $(1)/synth.log

# $(call synth_counts,RUN_FOLDER,TOP): cells, logic cells, flops and slack of a run
synth_counts = tools/synth_counts.sh $(1) $(2)

# SIMULATION
SIM = poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)

# $(call simulate,TOP,FILE_LIST,SEED,PLUSARGS)
simulate = $(SIM) sim -f $(2) --top $(1) --seed $(3) $(4)

# EQUIVALENCE
EQUIV = eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# $(call prove,TOP,NETLIST,STAGES,FILE_LIST,WORK,OPTIONS)
PROVE_SCRIPT = tools/eqcheck.sh
prove = $(PROVE_SCRIPT) --top $(1) --netlist $(2) $(if $(3),--stages $(3)) --files $(4) --work $(5) $(6)

# PLACE AND ROUTE
# The stock flow runs on the router's own binary in place of openroad.
PNR = laypnr
PNR_EXE = /usr/local/bin/laypnr
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -1)
LAYOUT_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE)

# The router's own repair on extracted parasitics, after the top's detailed
# routing
export ROUTED_REPAIR_TCL = $(abspath tools/route_repair.tcl)

# The router's own setup repair on the partition's global routes
export GLOBAL_ROUTE_REPAIR_TCL = $(abspath tools/global_route_repair.tcl)

# The router's own finishing passes, after a later change on the routes
export ROUTE_FINISH_TCL = $(abspath tools/route_finish.tcl)

# The router's own layer ranges and trials, for the top's ECO on the routes
export ECO_TCL = $(abspath tools/eco.tcl)

# $(call pnr_script,SCRIPT,LOG): a Tcl script in the router, without its shell
pnr_script = $(PNR) -exit -no_init -no_splash -threads 8 $(1) > $(2) 2>&1

# $(call pnr_script_threads,SCRIPT,LOG,THREADS): the same on a given number of threads
pnr_script_threads = $(PNR) -exit -no_init -no_splash -threads $(3) $(1) > $(2) 2>&1

TOOL_VERSIONS = $(SYNTH_VERSION) $(SIM_VERSION) $(EQUIV_VERSION) $(PNR_VERSION)

# SCAN AND FOUR-STATE SIMULATION
# Runs are cut off after ten minutes, which then fail the check.
SIM_TIMEOUT = timeout 600

# $(call simulate_netlist,TOP,FILE_LIST,PLUSARGS): the kit's cell models as plain logic
simulate_netlist = $(SIM_TIMEOUT) $(SIM) sim -f $(2) --top $(1) --seed 1 --threads 2 --build-threads 2 -DFUNCTIONAL -DUNIT_DELAY=\#0 $(3)

# $(call simulate_four_state,TOP,FILE_LIST,SEED,PLUSARGS): registers and memories start unknown
simulate_four_state = $(SIM_TIMEOUT) $(SIM) sim -f $(2) --top $(1) --seed $(3) --threads 2 --build-threads 2 -DFUNCTIONAL -DUNIT_DELAY=\#0 $(4)

# $(call simulate_bench,TOP,FILE_LIST,SEED,DEFINES,PARAMETERS): an RTL bench in four states, with
# macros and NAME=VALUE words for the top's parameters; the caller adds the plusargs
simulate_bench = $(SIM_TIMEOUT) $(SIM) sim -f $(2) --top $(1) --seed $(3) --threads 2 --build-threads 2 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=\#0 $(addprefix -D,$(4)) $(addprefix -G,$(5))
