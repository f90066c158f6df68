r14: whole sign-off of the closure layout, with the figures recorded
====================================================================

The third-review RTL (cases 20 to 25), the pins in index order and the
repair rounds of r13 were laid out together from commit 762b1ed, and the
whole sign-off ran on that layout with ``make signoff SIGNOFF_FLAGS=--record``
(51 minutes at eight jobs). ``runs/signoff.csv`` holds its figures.

The flow's repair rounds first stopped at 6.3 ps of hold at FF, on the delay
lines' read addresses, where the adder that drives the macro pin stands at
the pin. Every round ended with RSZ-0064 and no change, and the sign-off slack
check read +5.4 ps, under the 6 ps that the block keeps for the top. The
rounds now put a buffer in front of each load pin that hold repair leaves
short of its margin (commit 762b1ed). Three pins were padded in the first
round, and the sign-off hold rose to +8.7 ps with setup unchanged.

Verdict lines of the run::

    PASS  slack        54 of 54 items passed, 782 s
    FAIL  crossings    10 of 11 items passed, 334 s
            fail other/*: *, scan_out: matches no crossing that an earlier entry has not taken
    PASS  faults       8 of 8 items passed, 289 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL colfax_dpd (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, record

The one miss was a crossing entry that no longer matched anything. In r09 a
scan chain ended on a flip-flop of the switch controller, whose ``scan_out``
the functional modes saw as a crossing into the datapath clock. Every chain
now ends on a datapath flip-flop (the stitching report), so the entry was
removed, and ``signoff run --only crossings`` then passed, 10 of 10. The
project's own checks all passed on the same layout: floorplan check (1,247
checks), clock report (wide and narrow), SLVT share (32.4%), scan shift
simulation, clock-switching simulation, four-state reset simulation,
equivalence (39 s), flow gate, and the view check of every model.

Figures against r09, from the sign-off timing folders, written by
``scripts/slack_tables.py``:

==============================  =======  ========
Figure                          r09      r14
==============================  =======  ========
setup WNS, wide, SS (ps)        +22.3    +30.5
setup WNS, narrow, SS (ps)      +217.3   +245.3
setup WNS, shift, SS (ps)       +495.6   +525.0
hold WNS, wide, SS (ps)         +28.2    +31.8
hold WNS, narrow, SS (ps)       +28.2    +31.8
hold WNS, shift, SS (ps)        +28.2    +31.8
hold WNS, wide, FF (ps)         +1.6     +8.7
hold WNS, narrow, FF (ps)       +1.6     +8.7
hold WNS, shift, FF (ps)        +1.6     +8.7
routed wire length (um)         415,596  431,967
cells                           80,234   82,679
pin groups                      96       9
buses whole and in index order  0 of 10  10 of 10
==============================  =======  ========

Setup, mode ``wide`` at SS:

=====  =================================  ========================================  ==========  ==============================
Class  Start                              End                                       Slack (ps)  Limit
=====  =================================  ========================================  ==========  ==============================
other  u_magnitude_b.g_step[5].x_next[7]  u_magnitude_b.g_step[6].g_y.y_next[19]/D  +30.5       logic depth (24 cells, 607 ps)
other  u_magnitude_b.g_step[5].x_next[7]  u_magnitude_b.g_step[6].g_y.y_next[18]/D  +30.8       logic depth (24 cells, 608 ps)
other  u_magnitude_b.g_step[6].x_next[9]  u_magnitude_b.g_step[7].g_y.y_next[19]/D  +33.5       logic depth (24 cells, 593 ps)
other  g_tap_a[1].u_tap.sample_held[1]    g_tap_a[1].u_tap.qi_ll[15]/D              +33.7       logic depth (17 cells, 600 ps)
other  u_magnitude_b.g_step[6].x_next[9]  u_magnitude_b.g_step[7].g_y.y_next[18]/D  +34.4       logic depth (24 cells, 592 ps)
=====  =================================  ========================================  ==========  ==============================

Setup, mode ``narrow`` at SS:

=====  ============  ==========================  ==========  ================================
Class  Start         End                         Slack (ps)  Limit
=====  ============  ==========================  ==========  ================================
ports  west_a_valid  u_west_port.sample_a[19]/D  +245.3      port budget (input delay 407 ps)
ports  west_a_valid  u_west_port.sample_a[1]/D   +246.0      port budget (input delay 407 ps)
ports  west_a_valid  u_west_port.sample_a[12]/D  +246.7      port budget (input delay 407 ps)
ports  west_b_valid  u_west_port.sample_b[27]/D  +246.9      port budget (input delay 407 ps)
ports  west_a_valid  u_west_port.sample_a[0]/D   +248.1      port budget (input delay 407 ps)
=====  ============  ==========================  ==========  ================================

Setup, mode ``shift`` at SS:

=====  ===========  =========================================  ==========  =================================
Class  Start        End                                        Slack (ps)  Limit
=====  ===========  =========================================  ==========  =================================
ports  rst_core_n   u_reset_egress.first_stage/D               +525.0      port budget (678 ps max delay)
ports  rst_core_n   u_reset_core.first_stage/D                 +528.8      port budget (678 ps max delay)
ports  rst_core_n   u_clock_switch.u_reset_pins.first_stage/D  +620.7      port budget (678 ps max delay)
ports  rst_cfg_n    u_reset_cfg.first_stage/D                  +626.7      port budget (678 ps max delay)
ports  cfg_addr[8]  u_register_port.gain_strobe[38]/D          +4594.3     port budget (input delay 4500 ps)
=====  ===========  =========================================  ==========  =================================

Hold, mode ``wide`` at FF:

==========  ===============================  ========================================  ==========  ============================================
Class       Start                            End                                       Slack (ps)  Limit
==========  ===============================  ========================================  ==========  ============================================
other       u_delay_supply.write_pointer[1]  u_delay_supply.u_ram.u_macro/raddr_in[1]  +8.7        macro hold time (50 ps), clock skew (+34 ps)
other       u_delay_supply.write_pointer[3]  u_delay_supply.u_ram.u_macro/raddr_in[3]  +10.1       macro hold time (50 ps), clock skew (+33 ps)
other       u_delay_b.write_pointer[3]       u_delay_b.u_ram.u_macro/raddr_in[3]       +10.7       macro hold time (50 ps), clock skew (+35 ps)
scan/shift  u_register_port.rise_q[15]       u_register_port.table_data_q[47]/SI       +11.2       clock skew (capture 26 ps late)
scan/shift  u_register_port.rise_q[14]       u_register_port.table_data_q[54]/SI       +12.0       clock skew (capture 25 ps late)
==========  ===============================  ========================================  ==========  ============================================

Hold, mode ``narrow`` at FF:

==========  ===============================  ========================================  ==========  ============================================
Class       Start                            End                                       Slack (ps)  Limit
==========  ===============================  ========================================  ==========  ============================================
other       u_delay_supply.write_pointer[1]  u_delay_supply.u_ram.u_macro/raddr_in[1]  +8.7        macro hold time (50 ps), clock skew (+36 ps)
other       u_delay_supply.write_pointer[3]  u_delay_supply.u_ram.u_macro/raddr_in[3]  +10.1       macro hold time (50 ps), clock skew (+34 ps)
other       u_delay_b.write_pointer[3]       u_delay_b.u_ram.u_macro/raddr_in[3]       +10.7       macro hold time (50 ps), clock skew (+36 ps)
scan/shift  u_register_port.rise_q[15]       u_register_port.table_data_q[47]/SI       +11.2       clock skew (capture 26 ps late)
scan/shift  u_register_port.rise_q[14]       u_register_port.table_data_q[54]/SI       +12.0       clock skew (capture 25 ps late)
==========  ===============================  ========================================  ==========  ============================================

Hold, mode ``shift`` at FF:

==========  ===============================  ========================================  ==========  ============================================
Class       Start                            End                                       Slack (ps)  Limit
==========  ===============================  ========================================  ==========  ============================================
other       u_delay_supply.write_pointer[1]  u_delay_supply.u_ram.u_macro/raddr_in[1]  +8.7        macro hold time (50 ps), clock skew (+30 ps)
other       u_delay_supply.write_pointer[3]  u_delay_supply.u_ram.u_macro/raddr_in[3]  +10.1       macro hold time (50 ps), clock skew (+28 ps)
other       u_delay_b.write_pointer[3]       u_delay_b.u_ram.u_macro/raddr_in[3]       +10.7       macro hold time (50 ps), clock skew (+31 ps)
scan/shift  u_register_port.rise_q[15]       u_register_port.table_data_q[47]/SI       +11.2       clock skew (capture 25 ps late)
scan/shift  u_register_port.rise_q[14]       u_register_port.table_data_q[54]/SI       +12.0       clock skew (capture 25 ps late)
==========  ===============================  ========================================  ==========  ============================================


The worst setup paths in wide mode are CORDIC iterations of the magnitude
and the taps' partial products, each limited by logic depth. In narrow mode
the worst setup is at the west ports, limited by their 40% input budget, and
in shift mode by the reset pins' maximum delay. The worst hold paths at FF are
the delay lines' read addresses, set by the register file's 50 ps hold and a
macro clock about 30 ps later than the launching flip-flop's. None of the
limiter recurrence, the supply fan-out or the gain read with its bank mux is
among the five worst in any mode.

Mutants: 29 of 30 of the general draw and 14 of 20 of the control draw were
caught, each at or above its bar. The survivors:

===  ==========================================================================
#    Why it survives
===  ==========================================================================
3    The rate select took the current rate with the restore only in a case
     the bench did not reach. The bench's ``reset_cfg`` run now writes
     ``RATE`` without an update before a port reset and reads it back after;
     the mutant, applied by hand, fails there (``read of 0006 gave 00000001,
     expected 00000000``). The new check runs from the release commit on.
90   The wide half's hold term only blocks a narrow request during the core
     hold, and the core's rate request is wide during the hold.
93   A disabled tap's gate opens at the first edge of a core reset anyway,
     since the tap enables return to set, and no register behind a tap gate
     has a reset.
95   Equivalent: the inverted bit permutes the stretch count's states, and
     the stretch still lasts eight ``clk_cfg`` cycles. The clock-switching
     simulation, run by hand with the mutant, passes.
103  A disabled tap adds zero, and its pipeline holds only zero samples
     whenever it is enabled again.
108  The repeated start reloads the same held shadows and flushes lines that
     hold only zeros.
109  The hold toggles for its 32 cycles, and the core's reset synchronizers
     still see it low at the end; no port shows the difference.
===  ==========================================================================

Not checked here: the views against flat timing of a top, and the power and
the register-file paths beyond the typical-only views that sign-off reads.
