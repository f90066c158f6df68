DESIGN = colfax_dpd
BUILD = build/$(DESIGN)
SCRATCH = build/flow_scratch
export DESIGN

include flow/config.mk
include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export FLOW_SDC = constraints/$(DESIGN)_flow.sdc
SDC_FILES = $(FLOW_SDC) $(wildcard constraints/$(DESIGN)_environment.tcl constraints/$(DESIGN)_*ports.tcl \
            constraints/$(DESIGN)_crossings.tcl constraints/$(DESIGN)_wide.sdc)
PNR_FILES = flow/load.tcl tools/tools.mk $(SDC_FILES)
export PNR_THREADS = $(PLACE_THREADS)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan grid scan place check-floorplan clean FORCE

all: place

# Content stamps: a stage reruns only when the hash of its input files and settings changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

# 1 synthesis
SYNTH_VARS = SS_LIBS MACRO_LIBS SYNTH_THREADS SYNTH_EFFORT SYNTH_DONT_USE SLVT_SHARE_MAX
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(SYNTH_VARS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	@printf '%s\n' $(RTL_FILES) > $(@D)/files.f
	@echo "synthesis: $(@D)/synth.log"
	@/usr/bin/time -f 'synthesis: %e s' $(SYNTH_RUN) $(DESIGN) $(@D)/files.f $(FLOW_SDC) $(@D) $(ALL_LIBS) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^synthesis:' $(@D)/synth.log

synth: $(BUILD)/synth/$(DESIGN).v

# 2 floorplan
FLOORPLAN_VARS = PNR_DONT_USE TECH_LEF SC_LEFS MACRO_LEFS ALL_LIBS SITE CORE_UTILIZATION DIE_ASPECT CORE_MARGIN HALO_PIN_SIDE \
                 HALO_LOGIC_SIDE HALO_BACK_SIDE PIN_CHANNEL_MIN CLOCK_GAP TAP_DISTANCE TAP_CELL PIN_LAYER_HORIZONTAL \
                 PIN_LAYER_VERTICAL TABLE_MASTER LINE_MASTER TAP_PATTERN LINE_PATTERN PNR_THREADS
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$< flow/floorplan.tcl $(PNR_FILES),$(FLOORPLAN_VARS))

$(BUILD)/floorplan/2_floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan,STAGE_NETLIST=$(BUILD)/synth/$(DESIGN).v)

floorplan: $(BUILD)/floorplan/2_floorplan.odb

# 3 power grid
GRID_VARS = $(filter GRID_% CUT_PITCH_%,$(.VARIABLES)) POWER_LAYERS PNR_DONT_USE PNR_THREADS
$(BUILD)/grid/inputs.sha: $(BUILD)/floorplan/2_floorplan.odb FORCE
	$(call stamp,$< flow/power_grid.tcl $(PNR_FILES),$(sort $(GRID_VARS)))

$(BUILD)/grid/3_grid.odb: $(BUILD)/grid/inputs.sha
	$(call run_stage,power_grid,STAGE_INPUT=$(BUILD)/floorplan/2_floorplan.odb)

grid: $(BUILD)/grid/3_grid.odb

# 4 scan flip-flops
SCAN_VARS = SCAN_ENABLE_PORT PNR_DONT_USE PNR_THREADS
$(BUILD)/scan/inputs.sha: $(BUILD)/grid/3_grid.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl $(PNR_FILES),$(SCAN_VARS))

$(BUILD)/scan/4_scan.odb: $(BUILD)/scan/inputs.sha
	$(call run_stage,scan_swap,STAGE_INPUT=$(BUILD)/grid/3_grid.odb)

scan: $(BUILD)/scan/4_scan.odb

# 5 placement
PLACE_VARS = SCAN_STITCH_TCL PNR_DONT_USE PLACE_DENSITY SIGNAL_LAYERS MACRO_POWER M8_RESISTANCE M9_RESISTANCE PNR_THREADS
$(BUILD)/place/inputs.sha: $(BUILD)/scan/4_scan.odb FORCE
	$(call stamp,$< flow/place.tcl flow/image.tcl $(SCAN_STITCH_TCL) $(PNR_FILES),$(PLACE_VARS))

$(BUILD)/place/5_place.odb: $(BUILD)/place/inputs.sha
	$(call run_stage,place,STAGE_INPUT=$(BUILD)/scan/4_scan.odb)
	@IMAGE_DEF=$(@D)/5_place.def IMAGE_FILE=doc/images/$(DESIGN)_placed.png \
	    $(VIEW_RUN) flow/image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }
	@convert doc/images/$(DESIGN)_placed.png -resize 1000x -colors 16 doc/images/$(DESIGN)_placed.png
	@ls -l doc/images/$(DESIGN)_placed.png

place: $(BUILD)/place/5_place.odb

# A stage script reads its input, writes STAGE_OUTPUT.odb and .def, and ends its log with its figures.
define run_stage
	@echo "$(1): $(@D)/$(1).log"
	@env $(2) STAGE_OUTPUT=$(basename $@) /usr/bin/time -f '$(1): %e s' \
	    $(PNR_RUN) flow/$(1).tcl > $(@D)/$(1).log 2>&1 || { tail -30 $(@D)/$(1).log; exit 1; }
	@grep -E '^$(1):' $(@D)/$(1).log
endef

check-floorplan:
	python3 scripts/check_floorplan.py --config flow/config.mk \
	    --floorplan $(BUILD)/floorplan/2_floorplan.def --placed $(BUILD)/place/5_place.def \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/grid $(BUILD)/scan $(BUILD)/place

FORCE:

# scan shift simulation of the placed netlist
.PHONY: scan-sim
scan-sim: $(BUILD)/place/5_place.odb
	@PNR_RUN="$(PNR_RUN)" SIM_RUN="$(SIM_RUN)" CELL_LIBS="$(SS_LIBS)" \
	    scripts/scan_shift_sim.sh build/scan_work/sim $< $(BUILD)/place/scan_chains.rpt
