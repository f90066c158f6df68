r13: pins in index order and a hold margin for the top
======================================================

The floorplan now places every port itself, by query and in index order, at
a pitch of 0.144 um on the M4 and M5 tracks, one group per interface (commit
964d012). Before, the pin placer had put the bus bits out of order in 96 runs,
split ``cfg_addr`` into two groups about 100 um apart on the north edge and put
``scan_in`` in three places on the south edge. The integration notes, section
Outline and pins, give the new groups. At placement the new pins were judged
against the placement of run r09 before anything was routed:

=================================  =============  =============
Figure at placement (flow timing)  r09            pins
=================================  =============  =============
setup WNS, TNS (ps)                -22.6, -142.9  -14.1, -76.0
hold WNS (ps)                      +28.1          +28.3
half-perimeter wire length (um)    359,318        362,347
cells                              83,121         82,862
=================================  =============  =============

The r09 wire length was measured on its placed database in a session of its
own, with the same code that placement now reports. The placed picture
shows the logic in the same arrangement as before.

Sign-off of r09 had its worst hold at FF in every mode on the delay lines'
read address, which enters a register-file macro with the macro's typical
view of 50 ps hold and a clock about 35 ps later than the launching
flip-flop's (``build/signoff/slack_0/timing/wide/FF/hold.rpt``)::

     1    5.3849    0.0455    0.0314    0.2521 v _087939_/SN (FAx1_ASAP7_75t_R)
                    0.0342    0.0007    0.2528 v u_delay_supply.u_ram.u_macro/raddr_in[3] (fakeregfile_64x64)
                    0.0194    0.0021    0.2175 ^ u_delay_supply.u_ram.u_macro/rclk (fakeregfile_64x64)
                              0.0500    0.2512   library hold time
                                        0.0016   slack (MET)

The flow had seen that path. The clock tree and route stages repair to the
10 ps hold margin on estimated wires, and the repair rounds on extracted
wires stopped at once because no slack was negative (r09's repair stage log:
``eco_round_0: ff ... hold WNS 3.3 ps`` and ``eco: 0 rounds``). Narrow was
never repaired, and shift only to its own 5 ps margin. The rounds now time
wide, shift and narrow together from the start and run until every scene
holds both margins (commit 2358a28). Hold repair keeps the setup margin,
which rose from 5 to 20 ps, because the pins alone left setup in wide at SS
at +18.8 ps. A first try of the rounds with the 5 ps setup margin reached
+10.0 ps of hold but only +13.4 ps of setup: its second round was timed on
global routes, as the first round's routing had left shorts that stopped
extraction, and the router's setup repair resized 2,029 cells there, 1,258
of them down, to spend the slack above its margin. A second try with the
20 ps margin fell the same way in the flow's own timing (27.6 ps before its
second round, 15.4 ps after) and was not given to sign-off. Setup repair now
runs only where a scene falls short of the margin.

The tables below were written by ``scripts/slack_tables.py`` from the
folders of four runs of ``signoff run signoff/colfax_dpd.toml --only slack
-j 4``, each judging a frozen copy of its layout (``-D build=...``), and can
be written again with::

    python3 scripts/slack_tables.py build/signoff/slack_3 --before build/signoff/slack_0 \
        build/signoff/slack_1 build/signoff/slack_2 --names r09 "pins, old rounds" "rounds, 5 ps setup" r11

The columns are r09's layout (slack_0), the pins with the old repair rounds
(slack_1), the new rounds with a 5 ps setup margin (slack_2) and the final
layout of commit 2358a28 (slack_3). Wire length and cells are read from the
DEF that each run judged. The cell count leaves out fillers, taps and macros.

==============================  =======  ================  ==================  ========
Figure                          r09      pins, old rounds  rounds, 5 ps setup  r11
==============================  =======  ================  ==================  ========
setup WNS, wide, SS (ps)        +22.3    +18.8             +13.4               +30.7
setup WNS, narrow, SS (ps)      +217.3   +217.7            +235.3              +224.0
setup WNS, shift, SS (ps)       +495.6   +475.0            +475.1              +468.3
hold WNS, wide, SS (ps)         +28.2    +29.8             +33.3               +33.6
hold WNS, narrow, SS (ps)       +28.2    +29.6             +33.3               +31.7
hold WNS, shift, SS (ps)        +28.2    +29.8             +33.3               +33.6
hold WNS, wide, FF (ps)         +1.6     +9.7              +10.0               +10.5
hold WNS, narrow, FF (ps)       +1.6     +9.7              +10.0               +10.5
hold WNS, shift, FF (ps)        +1.6     +9.8              +10.0               +10.5
routed wire length (um)         415,596  428,287           428,077             429,192
cells                           80,234   80,769            81,850              82,128
pin groups                      96       9                 9                   9
buses whole and in index order  0 of 10  10 of 10          10 of 10            10 of 10
==============================  =======  ================  ==================  ========

Every hold figure at SS and FF is now at least +10.5 ps, against the 6 ps
that the block keeps for the top, and setup in wide at SS is +30.7 ps. The
worst paths of the final layout follow, five per mode, setup at SS and hold
at FF. The limit is read from each path's report: the external delay of a
port, the macro's clock to data or hold time, the clock skew between launch
and capture, or the cells and wire of the data path.

Setup, mode ``wide`` at SS:

==================  =====================================  ========================================  ==========  ================================
Class               Start                                  End                                       Slack (ps)  Limit
==================  =====================================  ========================================  ==========  ================================
limiter recurrence  u_slew_limiter.level[0]                u_slew_limiter.supply_valid/D             +34.9       logic depth (21 cells, 595 ps)
other               u_magnitude_a.g_step[5].g_y.y_next[0]  u_magnitude_a.g_step[6].g_y.y_next[18]/D  +30.7       logic depth (24 cells, 602 ps)
other               u_magnitude_a.g_step[5].g_y.y_next[0]  u_magnitude_a.g_step[6].g_y.y_next[19]/D  +34.0       logic depth (24 cells, 589 ps)
ports               west_a_valid                           u_west_port.sample_a[9]/D                 +33.5       port budget (input delay 271 ps)
ports               west_a_valid                           u_west_port.sample_a[7]/D                 +34.9       port budget (input delay 271 ps)
==================  =====================================  ========================================  ==========  ================================

Setup, mode ``narrow`` at SS:

=====  ============  ==========================  ==========  ================================
Class  Start         End                         Slack (ps)  Limit
=====  ============  ==========================  ==========  ================================
ports  west_a_valid  u_west_port.sample_a[9]/D   +224.0      port budget (input delay 407 ps)
ports  west_a_valid  u_west_port.sample_a[7]/D   +225.5      port budget (input delay 407 ps)
ports  west_b_valid  u_west_port.sample_b[16]/D  +225.5      port budget (input delay 407 ps)
ports  west_b_valid  u_west_port.sample_b[7]/D   +225.5      port budget (input delay 407 ps)
ports  west_a_valid  u_west_port.sample_a[0]/D   +225.7      port budget (input delay 407 ps)
=====  ============  ==========================  ==========  ================================

Setup, mode ``shift`` at SS:

=====  ==========  =======================================  ==========  ==============================
Class  Start       End                                      Slack (ps)  Limit
=====  ==========  =======================================  ==========  ==============================
ports  rst_core_n  u_reset_core.first_stage/D               +468.3      port budget (678 ps max delay)
ports  rst_core_n  u_reset_egress.first_stage/D             +515.7      port budget (678 ps max delay)
ports  rst_core_n  u_clock_switch.u_reset_nb.first_stage/D  +531.4      port budget (678 ps max delay)
ports  rst_core_n  u_clock_switch.u_reset_wb.first_stage/D  +533.7      port budget (678 ps max delay)
ports  rst_cfg_n   u_reset_cfg.first_stage/D                +616.7      port budget (678 ps max delay)
=====  ==========  =======================================  ==========  ==============================

Hold, mode ``wide`` at FF:

==========  ===============================  ========================================  ==========  ============================================
Class       Start                            End                                       Slack (ps)  Limit
==========  ===============================  ========================================  ==========  ============================================
other       u_delay_supply.write_pointer[3]  u_delay_supply.u_ram.u_macro/raddr_in[3]  +10.5       macro hold time (50 ps), clock skew (+32 ps)
other       u_delay_b.write_pointer[3]       u_delay_b.u_ram.u_macro/raddr_in[3]       +10.5       macro hold time (50 ps), clock skew (+33 ps)
scan/shift  u_register_port.fall_q[11]       u_register_port.fall_q[9]/SI              +11.2       clock skew (capture 26 ps late)
scan/shift  u_register_port.staging[30]      u_register_port.table_data_q[61]/SI       +11.3       clock skew (capture 26 ps late)
scan/shift  u_register_port.rise_q[15]       u_register_port.table_data_q[38]/SI       +12.2       clock skew (capture 26 ps late)
==========  ===============================  ========================================  ==========  ============================================

Hold, mode ``narrow`` at FF:

==========  ===============================  ========================================  ==========  ============================================
Class       Start                            End                                       Slack (ps)  Limit
==========  ===============================  ========================================  ==========  ============================================
other       u_delay_supply.write_pointer[3]  u_delay_supply.u_ram.u_macro/raddr_in[3]  +10.5       macro hold time (50 ps), clock skew (+34 ps)
other       u_delay_b.write_pointer[3]       u_delay_b.u_ram.u_macro/raddr_in[3]       +10.5       macro hold time (50 ps), clock skew (+35 ps)
scan/shift  u_register_port.fall_q[11]       u_register_port.fall_q[9]/SI              +11.2       clock skew (capture 26 ps late)
scan/shift  u_register_port.staging[30]      u_register_port.table_data_q[61]/SI       +11.3       clock skew (capture 26 ps late)
scan/shift  u_register_port.rise_q[15]       u_register_port.table_data_q[38]/SI       +12.2       clock skew (capture 26 ps late)
==========  ===============================  ========================================  ==========  ============================================

Hold, mode ``shift`` at FF:

==========  ===============================  ========================================  ==========  ============================================
Class       Start                            End                                       Slack (ps)  Limit
==========  ===============================  ========================================  ==========  ============================================
other       u_delay_supply.write_pointer[3]  u_delay_supply.u_ram.u_macro/raddr_in[3]  +10.5       macro hold time (50 ps), clock skew (+28 ps)
other       u_delay_b.write_pointer[3]       u_delay_b.u_ram.u_macro/raddr_in[3]       +10.5       macro hold time (50 ps), clock skew (+29 ps)
scan/shift  u_register_port.fall_q[11]       u_register_port.fall_q[9]/SI              +11.2       clock skew (capture 25 ps late)
scan/shift  u_register_port.staging[30]      u_register_port.table_data_q[61]/SI       +11.3       clock skew (capture 26 ps late)
scan/shift  u_register_port.rise_q[15]       u_register_port.table_data_q[38]/SI       +12.2       clock skew (capture 26 ps late)
==========  ===============================  ========================================  ==========  ============================================

The hold paths at FF are the delay lines' read address into their macros and
shift paths between neighbouring register-port flip-flops, whose capture
clock is 26 ps later than the launch. Both are the same in every mode,
since the trees are shared. Setup at SS is limited by logic depth in the
magnitude CORDIC and the slew limiter and by the 40% input budget of the west
ports. Figures on paths through the register files rest on their typical-only
view and are estimates.

Checks on the final layout (``make check-floorplan flow-gate check-clocks
check-slvt equiv scan-sim``) passed. The floorplan check now holds each
interface to its edge and half, index order, the fixed pitch, the track grid
and one unbroken group (1,247 checks). On a copy of the placed DEF with
``west_a_data[3]`` and ``[4]`` swapped it failed with::

    FAIL pins: west band A is not in index order, west_a_data[4] stands before west_a_data[3]

and on r09's placed DEF with 23 failures (order, pitch, split groups and the
register port and scan outside their places). ``scripts/slack_tables.py``
stops with an error on a folder without ``report.json``.

The change costs 3.3% of routed wire length (429,192 against 415,596 um) and
2.4% more cells. The SLVT share rose from 12.2 to 18.7% with the 20 ps setup
margin (12.6% with the pins alone). The clock trees grew: the placer put the
datapath clock mux cells at (135.2, 41.6) um, 21 um further south and 39 um
further east than in r09, and the ``clk_wb`` tree got a twelfth level and
554 buffers against 462. The latest insertion at SS is now 359.2 ps in wide
and 378.4 ps in narrow, 1.6 ps inside the 380 ps budget (r09: 346.7 ps).
That is open. Not run on this layout: the
whole sign-off (only its slack group was run, so clocks, electrical, routing,
DRC, LVS and IR drop are unjudged), the views other than the pin order, and
the clock-switching and four-state reset simulations, whose RTL did not
change.
