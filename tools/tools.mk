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

SIM_RUN = $(SIM_TOOL) sim
EQUIV_RUN = $(EQUIV_TOOL) --config

TOOL_VERSIONS = $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)
