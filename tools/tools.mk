SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck
VIEW_TOOL = openroad

# synthesis: script, then top, file list, SDC, output folder and the libraries in order
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
export SDC_HELPER_DIR = /opt/signoff

# place and route: one flow script a stage
PNR_RUN = $(PNR_TOOL) -exit

# pictures from a DEF
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -exit

SIM_RUN = $(SIM_TOOL) sim --threads 1 --build-threads 1
# a define on the simulator's command line, followed at once by NAME=VALUE
SIM_DEFINE = +define+
# a random two-state start of the block, SEED replaced by each run's seed
SIM_RANDOM_START = --two-state=random:SEED --two-state-module $(DESIGN)
export SIM_RUN SIM_RANDOM_START SIM_DEFINE

# equivalence: the RTL as a reference without the removed ports, then one job from the template
# The reference writer is part of the synthesis program.
EQUIV_REF_RUN = $(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(ALL_LIBS)) \
                $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings reference.findings -o in/reference.v
EQUIV_RUN = $(EQUIV_TOOL) --config
EQUIV_JOB_TEMPLATE = tools/equiv_job.yaml

TOOL_VERSIONS = $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)

# the router's own options and hooks for the clock tree and detailed routing
CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW) -no_gate_clones
CTS_BEFORE_TCL = tools/cts_before.tcl
CTS_AFTER_TCL = tools/cts_after.tcl
DETAILED_ROUTE_TOOL_ARGS = -droute_time_limit $(DETAILED_ROUTE_TIME_LIMIT)
export CTS_TOOL_ARGS CTS_BEFORE_TCL CTS_AFTER_TCL DETAILED_ROUTE_TOOL_ARGS

# GDS merge and the layout technology file, with the flow scripts where they are installed
GDS_RUN = klayout -zz -rm $(FLOW_HOME)/util/def2stream.py
LYT_RUN = python3 $(FLOW_HOME)/util/generate_klayout_tech.py
