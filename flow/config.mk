# platform
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SITE = asap7sc7p5t

# The first threshold voltage named gives the flops, the clock buffers, the taps and the tie cells.
VT_LIST = L R SL
PRIMARY_VT = L
export SC_LEFS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_NAME_L = LVT
VT_NAME_R = RVT
VT_NAME_SL = SLVT
SS_LIB_KINDS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
               SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
export SS_LIBS = $(foreach vt,$(VT_LIST),$(foreach kind,$(SS_LIB_KINDS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(VT_NAME_$(vt)),$(kind))))

# macros
# Macro libraries come after the cells, since the first library read sets the time unit (ps).
MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64
export MACRO_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
export ALL_LIBS = $(SS_LIBS) $(MACRO_LIBS)

# synthesis
export SYNTH_THREADS = 8
export SYNTH_EFFORT = medium
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* \
                        $(foreach vt,$(filter-out $(PRIMARY_VT),$(VT_LIST)),DFFHQN*_ASAP7_75t_$(vt))
export SLVT_SHARE_MAX = 35

# floorplan
# The die is release 1.1's (2:1, 510 rows), fixed so that the pins and macros keep their places
# when a new synthesis moves the cell area.
export DIE_WIDTH = 275.40
export DIE_HEIGHT = 137.70
# Eight rows of margin leave room for the pins and keep the core on the row and site grid.
export CORE_MARGIN = 2.16
# Four sites between a macro's pin edge and the rows leave room for the M4 stubs and their vias to M5.
export HALO_PIN_SIDE = 1.08
# The clock and enable ends face the logic band, and four rows there give the clock pins room.
export HALO_LOGIC_SIDE = 1.08
# Macro backs abut, since they have no pins and a row between them would be too short to tap.
export HALO_BACK_SIDE = 0
# Two pin halos, plus 2.3 um of rows for five hold buffers on each of the 80 inputs of two facing macros.
export PIN_CHANNEL_MIN = 5.4
# The four clock pins, the switch and scan mux cells and the root buffers stand in this gap.
export CLOCK_GAP = 10.8
# The tap rule allows 30 um; a tap every 25 um in alternate rows keeps every cell within 12.5 um.
export TAP_DISTANCE = 25
export TAP_CELL = TAPCELL_ASAP7_75t_$(PRIMARY_VT)
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
# Pins stand three tracks apart on M4 and M5, so that the top can reach each one with two wires between.
export PIN_PITCH = 0.144
export SIGNAL_LAYERS = M2-M7
export POWER_LAYERS = M8-M9

# macro queries, by master and by a pattern on the instance path
export TABLE_MASTER = fakeregfile_128x64
export LINE_MASTER = fakeregfile_64x64
export TAP_PATTERN = tap_([ab])[^0-9]*([0-9]+).*bank([0-9]+)
export TAP_GATE_PATTERN = tap_([ab])[^0-9]*([0-9]+)[^.]*\.u_gate\.
export LINE_PATTERN = u_delay_(a|b|supply)\.

# power grid
# At twice these pitches on M5 to M9 the drop at 2.0 mW per macro was 8.5%, against 2% allowed per rail.
# With M8 and M9 at 10.8 um the sign-off drop was 2.05% at the delay-line macros in the west corner,
# where the first VDD strap of M9 stood 9.5 um inside the edge; M8 and M9 carry no signals, so their
# pitch is halved.
export GRID_M5_WIDTH = 0.12
export GRID_M5_PITCH = 2.16
export GRID_M6_WIDTH = 0.288
export GRID_M6_PITCH = 4.32
export GRID_M7_WIDTH = 0.544
export GRID_M7_PITCH = 10.8
export GRID_M8_WIDTH = 1.6
export GRID_M8_PITCH = 5.4
export GRID_M9_WIDTH = 1.6
export GRID_M9_PITCH = 5.4
# The kit's deck wants the V6 cuts 45 nm apart and the V8 cuts on the wire grid, wider than the defaults.
export CUT_PITCH_M6_M7 = 0.078
export CUT_PITCH_M8_M9 = 0.114
# The platform gives M8 and M9 no resistance, so the grid analysis takes these from the extraction rules.
export M8_RESISTANCE = 8.4e-3
export M9_RESISTANCE = 8.9e-3

# placement
# Repair keeps to the synthesis bars, and its flops stay scan flops in the first Vt.
export PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* \
                      $(foreach vt,$(filter-out $(PRIMARY_VT),$(VT_LIST)),SDFH*_ASAP7_75t_$(vt) ICG*_ASAP7_75t_$(vt))
export PLACE_THREADS = 8
export PLACE_DENSITY = 0.70
# a strong buffer beside each clock pin, ahead of the mux cells
export CLOCK_PORT_BUFFER = BUFx16f_ASAP7_75t_$(PRIMARY_VT)
export SCAN_ENABLE_PORT = scan_en
export MACRO_POWER = 2.0e-3
export SCAN_STITCH_TCL = flow/scan_stitch.tcl

# clock tree
export FF_LIBS = $(subst _SS_,_FF_,$(SS_LIBS))
# The platform prices clock wires at 51 ohm/um; the tree is routed on M5, which has 19.
export CLOCK_WIRE_LAYER = M5
# LVT buffers of x8 and up keep the tree to four or five levels below the clock gates.
export CTS_BUFFERS = BUFx8_ASAP7_75t_$(PRIMARY_VT) BUFx12_ASAP7_75t_$(PRIMARY_VT) BUFx16f_ASAP7_75t_$(PRIMARY_VT)
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_$(PRIMARY_VT)
export CTS_CLUSTER_SIZE = 64
export CTS_MAX_SKEW = 30
# Slew at the register pins at SS; about 40 ps at the typical corner, against the limit of 60.
export CTS_MAX_SLEW = 60
# The egress tree and the switch controller's own trees are delayed to the datapath tree's mean latency.
export CTS_REFERENCE_ROOT = u_clock_switch.u_scan_datapath.u_mux
export CTS_DELAYED_ROOTS = u_clock_switch.u_scan_egress.u_mux u_clock_switch.u_scan_wb.u_mux u_clock_switch.u_scan_nb.u_mux
export CTS_DELAY_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT)
export CTS_DELAY_BUFFERS_MAX = 24
# Every repair keeps 20 ps of setup slack, hold repair included. At 5 ps the layout with the pins in order came
# out at +18.8 ps in wide at SS at sign-off, which reads that corner only 3 to 5 ps better than the flow.
export SETUP_MARGIN = 30
# The block keeps 6 ps of hold at sign-off for the top's flat timing; sign-off read hold at FF up to 2 ps below
# the flow.
export HOLD_MARGIN = 10

# routing
export ROUTE_LAYER_ADJUSTMENT = 0.25
# No via may stand within this distance of a macro's pin column, in um.
export MACRO_PIN_CUT_KEEPOUT = 0.06
# Detailed routing starts only at or above this setup WNS at global route, in ps.
export ROUTE_SETUP_FLOOR = -15
export DETAILED_ROUTE_ITERATIONS = 64
# A route that has not closed in 20 minutes is stopped, to keep the whole flow near 30 minutes.
export DETAILED_ROUTE_TIME_LIMIT = 1200

# clock measurement, domain name and the cell at its root
export CLOCK_DOMAINS = datapath u_clock_switch.u_scan_datapath.u_mux egress u_clock_switch.u_scan_egress.u_mux \
                       cfg u_scan_cfg.u_mux switch_wb u_clock_switch.u_scan_wb.u_mux switch_nb u_clock_switch.u_scan_nb.u_mux
# the clock targets of every release, which check-clocks holds, and the goals of release 3.0 (specification,
# sections Timing budgets and Clock distribution), which check-clock-goals holds
export INSERTION_MAX = 380
export SKEW_MAX = 60
INSERTION_GOAL = 360
SKEW_GOAL = 45

# repair rounds on the routed layout, in modes shift and narrow beside the flow constraints
export ECO_ROUNDS = 3
# a buffer in front of each load pin that hold repair leaves short of its margin
export HOLD_PAD_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT)
# an input port's buffer farther than this from its pin (um, Manhattan) is moved to the free site nearest the
# pin, in rows within the reach
export PORT_BUFFER_DISTANCE = 20
export PORT_BUFFER_REACH = 40
export SHIFT_SDC = constraints/$(DESIGN)_shift.sdc
export NARROW_SDC = constraints/$(DESIGN)_narrow.sdc

# final
# Each threshold voltage has its own implant, so every one needs fillers of its own.
export FILL_CELLS = $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
GDS_FILES = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The register files come as abstracts only, with no layout to merge.
GDS_ALLOW_EMPTY = fakeregfile_.*

# clock distribution (specification, section Clock distribution)

export CLOCK_TOP_BUFFER = BUFx16f_ASAP7_75t_$(PRIMARY_VT)
export CLOCK_TOP_BRANCHING = 6
export CLOCK_TOP_LAYERS = M6-M7
export CLOCK_TOP_LENGTH_TOLERANCE = 2
export CLOCK_DATAPATH_ROOT = u_clock_switch.u_scan_datapath.u_mux
export CLOCK_EGRESS_ROOT = u_clock_switch.u_scan_egress.u_mux
export CLOCK_CFG_ROOT = u_scan_cfg.u_mux
export CLOCK_SWITCH_ROOTS = u_clock_switch.u_scan_wb.u_mux u_clock_switch.u_scan_nb.u_mux
export READ_GATE_PATTERN = u_read_gate[0-3]\.
export BAND_GATE_PATTERN = u_gate_band_([ab])\.
export CLOCK_LINE_STAGE = BUFx16f_ASAP7_75t_$(PRIMARY_VT)
export CLOCK_READ_STAGE = BUFx6f_ASAP7_75t_$(PRIMARY_VT) BUFx12f_ASAP7_75t_$(PRIMARY_VT)
# first cells of the read stage by their extra delay in ps over BUFx6f ahead of the BUFx12f, at SS on the clock
# stage's estimates (run r36)
export CLOCK_READ_FIRST_CELLS = BUFx6f_ASAP7_75t_$(PRIMARY_VT):0 BUFx3_ASAP7_75t_$(PRIMARY_VT):2 \
    BUFx2_ASAP7_75t_$(PRIMARY_VT):5 BUFx4_ASAP7_75t_$(PRIMARY_VT):9
# aimed on the clock stage's estimates, which the routed layout reads 2 to 4 ps larger (run r36), for the 15 ps lead
export CLOCK_READ_LEAD = 12
export CLOCK_EGRESS_STAGE = $(CLOCK_UNGATED_STAGE)
export CLOCK_CFG_STAGE = $(CLOCK_UNGATED_STAGE)
export CLOCK_SWITCH_STAGE = $(CLOCK_UNGATED_STAGE) $(foreach n,1 2 3 4 5 6,$(CLOCK_TRIM_BUFFER))
export CLOCK_UNGATED_STAGE = BUFx4_ASAP7_75t_$(PRIMARY_VT)
export CLOCK_TRIM_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT)
export CLOCK_TRIM_STEP = 18
export CLOCK_LEAF_STAGES = 100:1
export CLOCK_WRITE_STAGE = BUFx12f_ASAP7_75t_$(PRIMARY_VT)
export CLOCK_LEAF_LAYERS = M4-M6
