DESIGN = colfax_dpd
# the Python that holds the klayout module, for the scripts that read layouts
PYTHON_EXE ?= /opt/eda/bin/python3
BUILD = build/$(DESIGN)
SCRATCH = build/flow_scratch
export DESIGN

include flow/config.mk
include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# SOURCE_DIR names a copy of the sources to build from, as the robustness layout does
SOURCE_DIR =
RTL_FILES := $(if $(SOURCE_DIR),$(addprefix $(SOURCE_DIR)/,$(RTL_FILES)),$(RTL_FILES))
export FLOW_SDC = constraints/$(DESIGN)_flow.sdc
SDC_FILES = $(FLOW_SDC) $(wildcard constraints/$(DESIGN)_environment.tcl constraints/$(DESIGN)_*ports.tcl \
            constraints/$(DESIGN)_crossings.tcl constraints/$(DESIGN)_scan_bounds.tcl constraints/$(DESIGN)_wide.sdc)
PNR_FILES = flow/load.tcl tools/tools.mk $(SDC_FILES)
export PNR_THREADS = $(PLACE_THREADS)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan grid scan place cts route eco final check-floorplan check-release-floorplan check-clocks check-slvt enable-slack \
        clean FORCE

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

# synthesis of a file list into the target's folder
define synthesize
	@printf '%s\n' $(1) > $(@D)/files.f
	@echo "synthesis: $(@D)/synth.log"
	@/usr/bin/time -f 'synthesis: %e s' $(SYNTH_RUN) $(DESIGN) $(@D)/files.f $(FLOW_SDC) $(@D) $(ALL_LIBS) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^synthesis:' $(@D)/synth.log
endef

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(call synthesize,$(RTL_FILES))

synth: $(BUILD)/synth/$(DESIGN).v

# 2 floorplan
FLOORPLAN_VARS = PNR_DONT_USE TECH_LEF SC_LEFS MACRO_LEFS ALL_LIBS SITE DIE_WIDTH DIE_HEIGHT CORE_MARGIN HALO_PIN_SIDE \
                 HALO_LOGIC_SIDE HALO_BACK_SIDE PIN_CHANNEL_MIN CLOCK_GAP TAP_DISTANCE TAP_CELL PIN_LAYER_HORIZONTAL \
                 PIN_LAYER_VERTICAL PIN_PITCH TABLE_MASTER LINE_MASTER TAP_PATTERN LINE_PATTERN PNR_THREADS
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
PLACE_VARS = SCAN_STITCH_TCL TABLE_MASTER TAP_PATTERN TAP_GATE_PATTERN HALO_LOGIC_SIDE PNR_DONT_USE PLACE_DENSITY CLOCK_PORT_BUFFER SIGNAL_LAYERS MACRO_POWER M8_RESISTANCE M9_RESISTANCE PNR_THREADS
$(BUILD)/place/inputs.sha: $(BUILD)/scan/4_scan.odb FORCE
	$(call stamp,$< flow/place.tcl flow/clock_gates.tcl flow/sites.tcl flow/image.tcl $(SCAN_STITCH_TCL) $(PNR_FILES),$(PLACE_VARS))

$(BUILD)/place/5_place.odb: $(BUILD)/place/inputs.sha
	$(call run_stage,place,STAGE_INPUT=$(BUILD)/scan/4_scan.odb)

place: $(BUILD)/place/5_place.odb $(BUILD)/place/$(DESIGN)_placed.png

# 6 clock tree
LAYOUT_FILES = flow/corners.tcl tools/tools.mk $(SDC_FILES)
CTS_VARS = $(sort $(filter CLOCK_%,$(.VARIABLES))) LINE_MASTER LINE_PATTERN TABLE_MASTER TAP_PATTERN TAP_GATE_PATTERN FF_LIBS CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_TOOL_ARGS CTS_MAX_SKEW CTS_REFERENCE_ROOT \
           CTS_DELAYED_ROOTS CTS_DELAY_BUFFER CTS_DELAY_BUFFERS_MAX SETUP_MARGIN HOLD_MARGIN \
           SIGNAL_LAYERS PNR_DONT_USE PNR_THREADS
$(BUILD)/cts/inputs.sha: $(BUILD)/place/5_place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/sites.tcl flow/clock_trim.tcl $(CTS_BEFORE_TCL) $(CTS_AFTER_TCL) $(LAYOUT_FILES),$(CTS_VARS))

$(BUILD)/cts/6_cts.odb: $(BUILD)/cts/inputs.sha
	$(call run_stage,cts,STAGE_INPUT=$(BUILD)/place/5_place.odb)

cts: $(BUILD)/cts/6_cts.odb

# 7 global and detailed routing
ROUTE_VARS = FF_LIBS CLOCK_WIRE_LAYER SIGNAL_LAYERS ROUTE_LAYER_ADJUSTMENT MACRO_PIN_CUT_KEEPOUT ROUTE_SETUP_FLOOR DETAILED_ROUTE_ITERATIONS \
             DETAILED_ROUTE_TOOL_ARGS SETUP_MARGIN HOLD_MARGIN PNR_DONT_USE PNR_THREADS
$(BUILD)/route/inputs.sha: $(BUILD)/cts/6_cts.odb FORCE
	$(call stamp,$< flow/route.tcl $(LAYOUT_FILES),$(ROUTE_VARS))

$(BUILD)/route/7_route.odb: $(BUILD)/route/inputs.sha
	$(call run_stage,route,STAGE_INPUT=$(BUILD)/cts/6_cts.odb CLOCK_TREE_BUILT=1)

route: $(BUILD)/route/7_route.odb

# 8 repair rounds on the routed layout
ECO_VARS = FF_LIBS CLOCK_WIRE_LAYER SIGNAL_LAYERS ECO_ROUNDS DETAILED_ROUTE_ITERATIONS DETAILED_ROUTE_TOOL_ARGS \
           SETUP_MARGIN HOLD_MARGIN HOLD_PAD_BUFFER PORT_BUFFER_DISTANCE PORT_BUFFER_REACH SHIFT_SDC NARROW_SDC \
           PNR_DONT_USE PNR_THREADS
$(BUILD)/eco/inputs.sha: $(BUILD)/route/7_route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/modes.tcl flow/sites.tcl $(LAYOUT_FILES) constraints/$(DESIGN)_shift.sdc constraints/$(DESIGN)_narrow.sdc,$(ECO_VARS))

$(BUILD)/eco/8_eco.odb: $(BUILD)/eco/inputs.sha
	$(call run_stage,eco,STAGE_INPUT=$(BUILD)/route/7_route.odb ROUTE_DRC=$(BUILD)/route/route_drc.rpt CLOCK_TREE_BUILT=1)

eco: $(BUILD)/eco/8_eco.odb

# 9 fill, final database, GDS and picture
FINAL_VARS = FF_LIBS CLOCK_WIRE_LAYER FILL_CELLS GDS_ALLOW_EMPTY SHIFT_SDC NARROW_SDC PNR_THREADS
$(BUILD)/final/inputs.sha: $(BUILD)/eco/8_eco.odb FORCE
	$(call stamp,$< flow/final.tcl flow/modes.tcl flow/image.tcl $(LAYOUT_FILES) constraints/$(DESIGN)_shift.sdc \
	    constraints/$(DESIGN)_narrow.sdc,$(FINAL_VARS))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	$(call run_stage,final,STAGE_INPUT=$(BUILD)/eco/8_eco.odb CLOCK_TREE_BUILT=1)
	$(call merge_gds,$(@D))

# GDS of the final DEF in a folder, with the cells' layouts merged
define merge_gds
	@$(LYT_RUN) --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(1)/layout.lyt \
	    --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(1)
	@/usr/bin/time -f 'gds: %e s' env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(GDS_RUN) -rd design_name=$(DESIGN) \
	    -rd in_def=$(1)/$(DESIGN).def -rd 'in_files=$(GDS_FILES)' -rd seal_file= -rd out_file=$(1)/$(DESIGN).gds \
	    -rd tech_file=$(1)/layout.lyt -rd layer_map= > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	@grep -E '^gds:' $(1)/gds.log
	@ls -l $(1)/$(DESIGN).gds
endef

final: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN)_final.png

# Pictures stay under build/ and reach doc/images only through doc-images.
define draw_picture
	@IMAGE_DEF=$(1) IMAGE_FILE=$@ $(VIEW_RUN) flow/image.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@convert $@ -resize 1000x -colors 16 $@
	@ls -l $@
endef

$(BUILD)/place/$(DESIGN)_placed.png: $(BUILD)/place/5_place.odb flow/image.tcl
	$(call draw_picture,$(BUILD)/place/5_place.def)

$(BUILD)/final/$(DESIGN)_final.png: $(BUILD)/final/$(DESIGN).odb flow/image.tcl
	$(call draw_picture,$(BUILD)/final/$(DESIGN).def)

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

# Outline, pins, pin order and macro places of the final layout must stay those of release 1.1, which integration holds.
RELEASE_FLOORPLAN = tests/cases/release_1_1_floorplan.txt
check-release-floorplan:
	python3 scripts/compare_floorplan.py $(RELEASE_FLOORPLAN) $(BUILD)/final/$(DESIGN).def --release 1.1 \
	    --macro-masters $(MACRO_NAMES) --write $(BUILD)/final/floorplan_view.txt

# Clock insertion and skew of every tree, region and gate, and the SLVT share, on the final layout.
check-clocks:
	$(call report_clocks,$(BUILD)/final)

# clock insertion and skew on the final layout and its extracted wires, one session a mode and corner
# Only the sessions at ss in wide and narrow are judged, and the others are kept for the record.
CLOCK_SESSIONS = wide_ss narrow_ss shift_ss wide_ff narrow_ff
define report_clocks
	@status=0; \
	$(foreach session,$(CLOCK_SESSIONS), \
	LAYOUT=$(1)/$(DESIGN).def PARASITICS=spef SPEF=$(1)/$(DESIGN).spef \
	    MODE=$(call view_mode,$(session)) CORNER=$(call view_corner,$(session)) \
	    CORNER_LIBS='$(VIEW_LIBS_$(call view_corner,$(session)))' REPORT=$(1)/clocks_$(session).txt \
	    $(PNR_RUN) scripts/clock_report.tcl > $(1)/clocks_$(session).log 2>&1 || status=1; \
	grep '^clock_report:' $(1)/clocks_$(session).log;) \
	exit $$status
endef

# the same report held to the goals of release 3.0
.PHONY: check-clock-goals
check-clock-goals:
	$(MAKE) check-clocks INSERTION_MAX=$(INSERTION_GOAL) SKEW_MAX=$(SKEW_GOAL)

check-slvt:
	python3 scripts/slvt_share.py --netlist $(BUILD)/final/$(DESIGN).v --max $(SLVT_SHARE_MAX)

# The bank read gates' enables carry the core reset and keep this much setup slack (specification, section Release 2.1).
ENABLE_SLACK_MIN = 100
enable-slack:
	python3 scripts/enable_slack.py --log $(BUILD)/final/final.log --label final --phrase 'through the bank read gate enables' \
	    --pattern 'u_read_gate[0-3]' --count 40 --min $(ENABLE_SLACK_MIN)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/grid $(BUILD)/scan $(BUILD)/place \
	    $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final

FORCE:

# scan shift simulation of the placed netlist
.PHONY: scan-sim
scan-sim:
	$(call simulate_scan,build/scan_work/sim,$(BUILD)/place/5_place.odb,$(BUILD)/place/scan_chains.rpt)

define simulate_scan
	@PNR_RUN="$(PNR_RUN)" SIM_RUN="$(SIM_RUN)" CELL_LIBS="$(SS_LIBS)" scripts/scan_shift_sim.sh $(1) $(2) $(3)
endef

# equivalence of the flow's last netlist with the RTL
# The chains are held in shift-off, and scan_out, which the RTL ties low, is compared on neither side.
EQUIV_NETLIST = $(BUILD)/final/$(DESIGN).v
EQUIV_DIR = $(BUILD)/equiv
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
EQUIV_HELD = $(SCAN_ENABLE_PORT)=0
EQUIV_REMOVED_PORTS = scan_out
EQUIV_THREADS = 3
EQUIV_BUDGET = 600
# The band gate copies of the clock stage are folded into their band gates first, each only if it is the gate's
# cell on the same enable, test enable and clock root (scripts/merge_gate_copies.py).
EQUIV_FOLDED = $(BUILD)/equiv_netlist/$(DESIGN).v
BAND_GATE_COPIES = clkgate_band_([ab])_r[0-9]+
BAND_GATE_ORIGINAL = u_gate_band_{}.u_icg
.PHONY: equiv
equiv:
	@mkdir -p $(dir $(EQUIV_FOLDED))
	python3 scripts/merge_gate_copies.py --netlist $(EQUIV_NETLIST) --output $(EQUIV_FOLDED) \
	    --copies '$(BAND_GATE_COPIES)' --original '$(BAND_GATE_ORIGINAL)'
	$(call check_equiv,$(EQUIV_DIR),$(EQUIV_FOLDED),$(RTL_FILES),$(BUILD)/synth/stages)

# folder, netlist, RTL files and the synthesis stages that guide the proof
define check_equiv
	@EQUIV_REF_RUN='$(EQUIV_REF_RUN)' EQUIV_RUN='$(EQUIV_RUN)' EQUIV_JOB_TEMPLATE=$(EQUIV_JOB_TEMPLATE) \
	    TOP=$(DESIGN) LIBERTY='$(ALL_LIBS)' CLOCKS='$(EQUIV_CLOCKS)' HELD='$(EQUIV_HELD)' \
	    REMOVED_PORTS='$(EQUIV_REMOVED_PORTS)' RTL_FILES='$(3)' THREADS=$(EQUIV_THREADS) BUDGET=$(EQUIV_BUDGET) \
	    scripts/equiv_check.sh $(1) $(2) $(4)
endef

# own simulations: the bench in both simulators, clock switching, four-state reset, table macro clocks, update handshake, seeds
.PHONY: bench clock-switch xcheck table-clocks update-handshake
bench:
	scripts/run_bench.sh

clock-switch:
	scripts/clock_switch_sim.sh build/checks/clock_switch

xcheck:
	scripts/reset_xcheck.sh build/checks/reset_xcheck

table-clocks:
	scripts/table_clock_check.sh build/checks/table_clocks

update-handshake:
	scripts/update_handshake_check.sh build/checks/update_handshake

# every bench run at seeds other than its default, in both simulators
BENCH_SEEDS_FIRST = 0
BENCH_SEEDS_LAST = 60
.PHONY: bench-seeds
bench-seeds:
	scripts/bench_seeds.sh build/checks/bench_seeds $(BENCH_SEEDS_FIRST) $(BENCH_SEEDS_LAST)

# formal proof of the clock-switch controller and its two muxes at RTL, and the miters of its fault classes
.PHONY: clock-switch-proof
clock-switch-proof:
	scripts/clock_switch_proof.sh build/checks/clock_switch_proof

# the reset list that the four-state check holds the RTL to, rewritten after a reviewed RTL change
.PHONY: reset-list
reset-list:
	python3 scripts/rtl_registers.py list . tb/reset_registers.txt

# sign-off: the command's own checks, each group in its own folder
SIGNOFF_RUN = signoff run signoff/$(DESIGN).toml
SIGNOFF_JOBS = 8
# extra options of the whole run, such as --record or --release
SIGNOFF_FLAGS =
.PHONY: signoff-function signoff-early signoff own-checks

signoff-function:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

signoff-early: $(BUILD)/place/5_place.odb
	$(SIGNOFF_RUN) --early $(BUILD)/place/5_place.def --out build/signoff/early -j $(SIGNOFF_JOBS)

# the targets that the sign-off command does not measure
own-checks: final
	$(MAKE) check-floorplan check-release-floorplan check-clocks check-clock-goals check-clock-slew check-slvt scan-sim clock-switch \
	    clock-switch-proof xcheck table-clocks update-handshake enable-slack bench-seeds equiv flow-gate

# The whole run's verdict line is kept beside its folder, which each run empties.
# The hand-off views are made and checked on the layout that was signed off, so a release carries them.
# They are made before the run, because the planted fault of the flat top replaces one of them.
# Every part runs even where one before it failed; each log ends with its exit status, and the verdict reads them all.
SIGNOFF_PARTS = $(DESIGN)_own_checks $(DESIGN)_views
define logged
	@{ $(2); echo "exit $$?"; } 2>&1 | tee build/signoff/$(1).log
endef

signoff: final
	@mkdir -p build/signoff
	$(MAKE) views
	-$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/$(DESIGN).log
	$(call logged,$(DESIGN)_own_checks,$(MAKE) -k own-checks)
	$(call logged,$(DESIGN)_views,$(MAKE) check-views flat-top clock-latency)
	@status=0; \
	grep -q "^SIGNOFF PASS" build/signoff/$(DESIGN).log || { echo "sign-off: $(DESIGN) not signed off, see build/signoff/$(DESIGN).log"; status=1; }; \
	for part in $(SIGNOFF_PARTS); do \
	    [ "$$(tail -n 1 build/signoff/$$part.log)" = "exit 0" ] || { echo "sign-off: $$part failed, see build/signoff/$$part.log"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "sign-off: $(DESIGN) signed off, every own check passed"; \
	exit $$status

# The final database's placement, supplies and routing, the router violations
# left by the last detailed route (the repair stage's, whose layout reaches
# final), and the slack of every mode on extracted wires, against the
# open-items list.
.PHONY: flow-gate
flow-gate:
	$(call gate_flow,$(BUILD)/final,$(BUILD)/eco/eco.log)

# final folder and the log of the stage whose layout reaches final
define gate_flow
	@env STAGE_INPUT=$(1)/$(DESIGN).odb GATE_REPORT=$(1)/gate.txt $(PNR_RUN) scripts/flow_gate.tcl \
	    > $(1)/gate.log 2>&1 || { tail -20 $(1)/gate.log; exit 1; }
	python3 scripts/flow_gate.py --gate $(1)/gate.txt --repair-log $(2) --final-log $(1)/final.log --pending signoff/pending
endef

# continuous integration: the function checks and the early run beside the
# rest of the flow; the early run reads the placed DEF, which is built first
.PHONY: ci ci-function ci-flow
CI_SIGNOFF_JOBS = 6

ci:
	$(MAKE) place
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(CI_SIGNOFF_JOBS)
	$(SIGNOFF_RUN) --early $(BUILD)/place/5_place.def --out build/signoff/early -j $(CI_SIGNOFF_JOBS)
	$(MAKE) clock-switch-proof
	$(MAKE) update-handshake

ci-flow:
	$(MAKE) final
	$(MAKE) check-floorplan check-release-floorplan
	$(MAKE) flow-gate
	$(MAKE) equiv

# hand-off views of the final layout
# Each timing model is written in a session with one corner loaded, so that no other corner's figures reach it,
# and from a copy of the constraints without set_driving_cell, so that the top's own drivers are the only ones counted.
VIEW_DIR = $(BUILD)/views
VIEW_LAYOUT = $(BUILD)/final
VIEW_STAGE = final
VIEW_THREADS = 4
VIEW_CORNERS = ss tt ff
VIEW_MODES = wide narrow shift
VIEW_LIBS_ss = $(SS_LIBS)
VIEW_LIBS_tt = $(subst _SS_,_TT_,$(SS_LIBS))
VIEW_LIBS_ff = $(FF_LIBS)
# Shift is timed only at the corners that bound the chip's scan timing.
VIEW_MODELS = $(foreach m,wide narrow,$(VIEW_CORNERS:%=$(m)_%)) shift_ss shift_ff
VIEW_MODEL_SDCS = $(VIEW_MODES:%=$(VIEW_DIR)/work/constraints/$(DESIGN)_%.sdc)
VIEW_INPUTS = $(VIEW_LAYOUT)/$(DESIGN).odb flow/views.tcl tools/tools.mk
VIEW_FILES = $(addprefix $(VIEW_DIR)/$(DESIGN),.gds .v .spef .lef .pins $(VIEW_MODELS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))
VIEW_TIMING_FILES = $(VIEW_MODELS:%=$(VIEW_DIR)/work/layout_%.txt)
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
.PHONY: views check-views

views: $(VIEW_STAGE) $(VIEW_FILES)

define run_view
	@mkdir -p $(VIEW_DIR)/work
	@env PNR_THREADS=$(VIEW_THREADS) STAGE_INPUT=$(VIEW_LAYOUT)/$(DESIGN).odb VIEW_SPEF=$(VIEW_LAYOUT)/$(DESIGN).spef $(2) \
	    /usr/bin/time -f 'views $(1): %e s' $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/work/$(1).log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/work/$(1).log; exit 1; }
	@grep -E '^views $(1):' $(VIEW_DIR)/work/$(1).log
endef

$(addprefix $(VIEW_DIR)/$(DESIGN),.gds .v .spef): $(VIEW_LAYOUT)/$(DESIGN).odb
	@mkdir -p $(@D)
	cp $(VIEW_LAYOUT)/$(notdir $@) $@

$(VIEW_DIR)/$(DESIGN).pins: $(VIEW_LAYOUT)/$(DESIGN).odb scripts/pin_order.py
	python3 scripts/pin_order.py $(VIEW_LAYOUT)/$(DESIGN).def -o $@ --groups $(VIEW_DIR)/$(DESIGN).pin_groups

$(VIEW_MODEL_SDCS) &: $(SDC_FILES) $(VIEW_MODES:%=constraints/$(DESIGN)_%.sdc)
	@rm -rf $(VIEW_DIR)/work/constraints && mkdir -p $(VIEW_DIR)/work/constraints
	cp constraints/* $(VIEW_DIR)/work/constraints/
	sed -i '/^[[:space:]]*set_driving_cell/d' $(VIEW_DIR)/work/constraints/*
	@! grep -n set_driving_cell $(VIEW_DIR)/work/constraints/*

# a model of one mode at one corner, named MODE_CORNER
$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_INPUTS) $(VIEW_MODEL_SDCS)
	$(call run_view,$*,VIEW_LIBS='$(VIEW_LIBS_$(call view_corner,$*))' \
	    VIEW_SDC=$(VIEW_DIR)/work/constraints/$(DESIGN)_$(call view_mode,$*).sdc VIEW_LIBERTY=$@)

$(VIEW_DIR)/$(DESIGN)_%.sdc: $(VIEW_INPUTS) $(SDC_FILES) constraints/$(DESIGN)_%.sdc
	$(call run_view,$*,VIEW_LIBS='$(SS_LIBS)' VIEW_SDC=constraints/$(DESIGN)_$*.sdc VIEW_SDC_OUTPUT=$@)

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_INPUTS) $(SDC_FILES)
	$(call run_view,abstract,VIEW_LIBS='$(SS_LIBS)' VIEW_SDC=constraints/$(DESIGN)_wide.sdc VIEW_LEF=$@)

# the layout's own timing at each model's mode and corner, in a session of its own
$(VIEW_DIR)/work/layout_%.txt: $(VIEW_INPUTS) $(VIEW_MODEL_SDCS)
	$(call run_view,layout_$*,VIEW_LIBS='$(VIEW_LIBS_$(call view_corner,$*))' \
	    VIEW_SDC=$(VIEW_DIR)/work/constraints/$(DESIGN)_$(call view_mode,$*).sdc VIEW_TIMING=$@)

# The check itself has no prerequisites, so that it can be run on views made elsewhere or damaged on purpose.
check-views: views $(VIEW_TIMING_FILES)
	$(MAKE) check-views-only

.PHONY: check-views-only
check-views-only:
	python3 scripts/check_views.py --design $(DESIGN) --interface doc/interface.rst --def $(VIEW_LAYOUT)/$(DESIGN).def \
	    --lef $(VIEW_DIR)/$(DESIGN).lef --pins $(VIEW_DIR)/$(DESIGN).pins --gds $(VIEW_DIR)/$(DESIGN).gds \
	    --netlist $(VIEW_DIR)/$(DESIGN).v --spef $(VIEW_DIR)/$(DESIGN).spef --libraries $(SS_LIBS) $(MACRO_LIBS) \
	    --sdc $(foreach m,$(VIEW_MODES),$(m)=$(VIEW_DIR)/$(DESIGN)_$(m).sdc) \
	    --liberty $(foreach m,$(VIEW_MODELS),$(m)=$(VIEW_DIR)/$(DESIGN)_$(m).lib) \
	    --layout-timing $(foreach m,$(VIEW_MODELS),$(m)=$(VIEW_DIR)/work/layout_$(m).txt) \
	    --work $(VIEW_DIR)/work/check --report $(VIEW_DIR)/check.txt

# flat timing of the block inside a test top with a kit flip-flop on every bit of the west, east and register ports,
# in one session a mode and corner on the routed netlist with its wires and in another on the timing model
# A port's setup or hold slack on the model may differ from the flat one by 3 ps, the absolute bound of check-views,
# because the top is timed alike in both sessions and only the model's arcs stand between them.
FLAT_LAYOUT = $(VIEW_LAYOUT)
FLAT_VIEWS = $(VIEW_DIR)
FLAT_OUT = $(VIEW_DIR)
FLAT_WORK = $(FLAT_OUT)/work/flat_top
FLAT_CASES = $(foreach m,wide narrow,$(VIEW_CORNERS:%=$(m)_%))
FLAT_THREADS = 2
FLAT_FLOP = DFFHQNx1_ASAP7_75t_$(PRIMARY_VT)
FLAT_TOLERANCE = 3
FLAT_SIGNOFF_REPORT = build/signoff/$(DESIGN)/report.json
# FLAT_VIEW_MODE_CORNER names another model for that session, such as FLAT_VIEW_wide_ss
flat_view = $(or $(FLAT_VIEW_$(1)),$(FLAT_VIEWS)/$(DESIGN)_$(1).lib)
.PHONY: flat-top flat-top-only

flat-top: $(FLAT_LAYOUT)/$(DESIGN).odb $(foreach c,$(FLAT_CASES),$(call flat_view,$(c)))
	$(MAKE) flat-top-only

# A session that fails leaves its report short, and the comparison fails on it.
define run_flat_top
	@env PNR_THREADS=$(FLAT_THREADS) FLAT_LIBS='$(VIEW_LIBS_$(call view_corner,$(1)))' FLAT_TOP=$(@D)/top.v \
	    FLAT_FLOPS=$(@D)/flops.txt FLAT_SDC=constraints/$(DESIGN)_flat_top_$(call view_mode,$(1)).sdc FLAT_REPORT=$@ $(3) \
	    /usr/bin/time -f 'flat top $(1) $(2): %e s' $(PNR_RUN) scripts/flat_top.tcl > $(@D)/$(2).log 2>&1 \
	    || { tail -5 $(@D)/$(2).log; true; }
	@grep -E '^flat top $(1) $(2):' $(@D)/$(2).log || true
endef

.PRECIOUS: $(FLAT_WORK)/%/top.v
$(FLAT_WORK)/%/top.v:
	@mkdir -p $(@D)
	python3 scripts/flat_top.py top --design $(DESIGN) --netlist $(FLAT_LAYOUT)/$(DESIGN).v --mode $(call view_mode,$*) \
	    --flop $(FLAT_FLOP) --output $@ --flops $(@D)/flops.txt

$(FLAT_WORK)/%/flat.txt: $(FLAT_WORK)/%/top.v
	$(call run_flat_top,$*,flat,FLAT_NETLIST=$(FLAT_LAYOUT)/$(DESIGN).v FLAT_SPEF=$(FLAT_LAYOUT)/$(DESIGN).spef)

$(FLAT_WORK)/%/view.txt: $(FLAT_WORK)/%/top.v
	$(call run_flat_top,$*,view,FLAT_MODEL=$(call flat_view,$*))

# The check itself has no prerequisites, so that it can be run on views made elsewhere or damaged on purpose.
flat-top-only:
	@rm -rf $(FLAT_WORK) && mkdir -p $(FLAT_WORK)
	-@$(MAKE) --no-print-directory -k -j2 $(foreach c,$(FLAT_CASES),$(FLAT_WORK)/$(c)/flat.txt $(FLAT_WORK)/$(c)/view.txt)
	python3 scripts/flat_top.py check --work $(FLAT_WORK) --cases $(FLAT_CASES) --tolerance $(FLAT_TOLERANCE) \
	    $(foreach c,$(FLAT_CASES),--model $(c)=$(call flat_view,$(c))) \
	    $(if $(FLAT_SIGNOFF_REPORT),--signoff $(FLAT_SIGNOFF_REPORT)) --report $(FLAT_OUT)/flat_top.txt

# Clock slew at every pin of every clock tree, against the clock path limit of the constraints, in each mode and
# corner of the views, one corner a session. The sessions read the final DEF, so a cell changed there is timed.
# The check has no prerequisites, so that it can be run on a layout damaged on purpose.
# Its settings are not named CLOCK_*, because every such variable is stamped into the clock tree stage.
SLEW_DIR = $(BUILD)/final/clock_slew
SLEW_CASES = $(foreach m,$(VIEW_MODES),$(VIEW_CORNERS:%=$(m)_%))
SLEW_JOBS = 3
SLEW_THREADS = 4
.PHONY: check-clock-slew

check-clock-slew:
	@rm -rf $(SLEW_DIR) && mkdir -p $(SLEW_DIR)
	-@$(MAKE) --no-print-directory -k -j$(SLEW_JOBS) $(SLEW_CASES:%=$(SLEW_DIR)/%.txt)
	python3 scripts/clock_slew.py --dir $(SLEW_DIR) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS)

# A session that fails leaves its verdict, or a short report, and the judge fails on either.
$(SLEW_DIR)/%.txt:
	@env PNR_THREADS=$(SLEW_THREADS) LAYOUT=$(BUILD)/final/$(DESIGN).def SPEF=$(BUILD)/final/$(DESIGN).spef \
	    MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) CORNER_LIBS='$(VIEW_LIBS_$(call view_corner,$*))' \
	    REPORT=$@ $(PNR_RUN) scripts/clock_slew.tcl > $(@D)/$*.log 2>&1 || true
	@grep -E '^clock slew $(call view_mode,$*) $(call view_corner,$*):' $(@D)/$*.log || tail -5 $(@D)/$*.log

# clock latency of every tree at each mode and corner, and the scan chains, as tables for the integration notes
# The chains are traced once, in the shift session at SS, since they do not change with mode or corner.
LATENCY_FILES = $(foreach m,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEW_DIR)/work/latency_$(m)_%.txt))
LATENCY_TABLES = $(VIEW_DIR)/$(DESIGN)_clock_latency.rst $(VIEW_DIR)/$(DESIGN)_scan_chains.rst
.PHONY: clock-latency

clock-latency: $(LATENCY_TABLES)

# the integration notes quote the latency and chain tables of the release layout
.PHONY: doc-tables
doc-tables: $(LATENCY_TABLES)
	@for table in clock_latency scan_chains; do \
	    { echo ".. generated by make doc-tables from $(VIEW_DIR)/$(DESIGN)_$$table.rst (scripts/clock_tables.py); do not edit"; \
	      echo; cat $(VIEW_DIR)/$(DESIGN)_$$table.rst; } > doc/tables/$$table.rst; \
	done

$(VIEW_DIR)/work/latency_%.txt: $(VIEW_LAYOUT)/$(DESIGN).odb scripts/clock_latency.tcl tools/tools.mk $(SDC_FILES) $(VIEW_MODES:%=constraints/$(DESIGN)_%.sdc)
	@mkdir -p $(@D)
	@env PNR_THREADS=$(VIEW_THREADS) LAYOUT=$< SPEF=$(VIEW_LAYOUT)/$(DESIGN).spef MODE=$(call view_mode,$*) \
	    CORNER=$(call view_corner,$*) CORNER_LIBS='$(VIEW_LIBS_$(call view_corner,$*))' \
	    SDC=constraints/$(DESIGN)_$(call view_mode,$*).sdc REPORT=$@ \
	    $(if $(filter shift_ss,$*),SCAN_CHAINS=$(VIEW_DIR)/work/scan_chains.txt) \
	    /usr/bin/time -f 'clock latency $*: %e s' $(PNR_RUN) scripts/clock_latency.tcl > $(@D)/latency_$*.log 2>&1 \
	    || { tail -20 $(@D)/latency_$*.log; exit 1; }
	@grep -E '^clock latency $*:' $(@D)/latency_$*.log

$(LATENCY_TABLES) &: $(LATENCY_FILES) scripts/clock_tables.py $(BUILD)/place/scan_chains.rpt
	python3 scripts/clock_tables.py --modes $(VIEW_MODES) \
	    --latency $(foreach f,$(LATENCY_FILES),$(patsubst latency_%.txt,%,$(notdir $(f)))=$(f)) \
	    --traced-chains $(VIEW_DIR)/work/scan_chains.txt --stitched-chains $(BUILD)/place/scan_chains.rpt \
	    --latency-table $(VIEW_DIR)/$(DESIGN)_clock_latency.rst --chain-table $(VIEW_DIR)/$(DESIGN)_scan_chains.rst

# the clock trees over the floorplan, in 64 colours to keep those of the legend
.PHONY: clock-picture
clock-picture: $(BUILD)/final/$(DESIGN)_clocks.png

$(BUILD)/final/$(DESIGN)_clocks.png: $(BUILD)/final/$(DESIGN).odb flow/clock_image.tcl
	@IMAGE_DEF=$(BUILD)/final/$(DESIGN).def IMAGE_FILE=$@ $(VIEW_RUN) flow/clock_image.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@convert $@ -resize 1000x -colors 64 $@
	@ls -l $@

# pictures of the layouts for the documents
.PHONY: doc-images
doc-images: $(BUILD)/place/$(DESIGN)_placed.png $(BUILD)/final/$(DESIGN)_final.png $(BUILD)/final/$(DESIGN)_clocks.png
	cp $(BUILD)/place/$(DESIGN)_placed.png $(BUILD)/final/$(DESIGN)_final.png $(BUILD)/final/$(DESIGN)_clocks.png doc/images/

# the views against those of release 3.0, which are built from its release commit 91e8ae4
# Abstract size and pins must stay; every Liberty value that moved beyond 1% or 0.5 ps is allowed only by a line of
# VIEW_CHANGES with its cause.
RELEASED_VIEW_DIR =
RELEASED_LABEL = 3.0
VIEW_LABEL = 3.1
VIEW_CHANGES = doc/view_changes_3_1.txt
.PHONY: compare-views
compare-views:
	@test -n "$(RELEASED_VIEW_DIR)" || { echo "compare-views: RELEASED_VIEW_DIR must name the $(RELEASED_LABEL) views: FAIL"; exit 1; }
	$(PYTHON_EXE) scripts/compare_views.py --design $(DESIGN) --before $(RELEASED_VIEW_DIR) --after $(VIEW_DIR) \
	    --models $(VIEW_MODELS) --labels $(RELEASED_LABEL) $(VIEW_LABEL) --new-layout --port-timing --allowances $(VIEW_CHANGES) \
	    > $(VIEW_DIR)/compare_with_$(RELEASED_LABEL).txt 2>&1; \
	    status=$$?; cat $(VIEW_DIR)/compare_with_$(RELEASED_LABEL).txt; exit $$status

# robustness: the same flow, unchanged, on the sources with release 2.1's change taken out, and its clock report
ROBUST_BUILD = build/$(DESIGN)_robust
ROBUST_PATCH = tests/cases/without_2_1_change.patch
.PHONY: robustness

$(ROBUST_BUILD)/src/inputs.sha: FORCE
	$(call stamp,$(sort $(wildcard rtl/*)) $(ROBUST_PATCH),)

$(ROBUST_BUILD)/src/rtl/colfax_dpd.v: $(ROBUST_BUILD)/src/inputs.sha
	@rm -rf $(@D) && cp -r rtl $(@D)
	patch -s -p1 -d $(ROBUST_BUILD)/src < $(ROBUST_PATCH)

robustness: $(ROBUST_BUILD)/src/rtl/colfax_dpd.v
	$(MAKE) final BUILD=$(ROBUST_BUILD) SOURCE_DIR=$(ROBUST_BUILD)/src
	$(MAKE) check-clocks BUILD=$(ROBUST_BUILD)
