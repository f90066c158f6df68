r34: the 3.0 layout with the designed clock distribution, and its sign-off
==========================================================================

The layout was built by ``make final`` from the merged sources with the
clock stage of trial 10 of run r33 and the tap leaf trees left untrimmed,
signed off by the sign-off command (``--record``) and checked by the own
checks, the views' checks and the comparison with the 2.1 views. The same
flow built a second layout from the sources with the 2.1 change taken out
(``make robustness``).

Clock stage
-----------

The stage found six regions with edges at x = 2.16, 25.82, 73.14, 120.47,
174.66, 223.95 and 273.24 um, made 10 band gate copies (each band has
registers in every region, and the original, which stands just east of the
first edge, serves region 1), 34 top cells
(trunk, branch cells with dummies and region drivers of three trees), 75
stage cells and 81 leaf nets, and put 812 clock nets on M4 to M6. It added
112 leaf stage cells ahead of the leaf trees of 100 sinks or less (two BUFx2
each) and 64 trim cells that correct 1,085 ps in all::

    cts: common latency 342.4 ps at SS, 242.6 ps below the datapath scan mux, the mean of 10 tap leaf trees (latest 359.3 ps)
    cts: trim clkstage_ungated_2_net, 2 cells for 39.4 ps
    cts: trim clkgate_band_b_r2_clk, 3 cells for 45.9 ps
    cts: trim clkstage_cfg_0_0_net, 3 cells for 47.9 ps
    cts: 64 trim cells for 1085.3 ps in all

Of the 64 trim cells, 41 stand one each ahead of the table write gates of
``clk_cfg``, 12 ahead of band gates, 8 ahead of the regions' ungated stage
cells and the rest ahead of ``clk_cfg`` and switch stages. The routed branch
nets of the top trees measure 163.7 to 165.7 um, matched within 2.0 um, on
M6 and M7.

Budget against the layout
-------------------------

Datapath clock in wide at SS, mean of early and late arrival, on the final
layout's extracted wires:

=============================================  =======  ===========================
Stage                                          Budget   Measured (running total)
=============================================  =======  ===========================
pin, pin buffer and switch mux                 75 ps    71.1 ps
scan mux                                       105 ps   98.8 ps
top tree to the region driver's output         205 ps   209.4 to 213.5 ps
gate level (tap gate output)                   240 ps   248.0 ps (tap A2)
leaf tree to the sinks                         360 ps   338.8 to 360.5 ps (taps),
                                                        329.7 to 368.0 ps (band gates)
read clocks below the bank-gate stage          lead     324.1 to 336.8 ps
=============================================  =======  ===========================

The top tree and the gate level each take 4 to 9 ps more than budgeted, and
the leaf trees that carry trim cells land up to 20 ps off the common latency
once routed, since the trim is measured on placement estimates.

Clocks against release 2.1
--------------------------

==========================================  ==============  ==============
Figure (SS unless noted)                    2.1 (r30)       3.0
==========================================  ==============  ==============
insertion, datapath with egress, wide       370.0 ps        368.0 ps
insertion, narrow                           373.4 ps        366.7 ps
skew, datapath with egress, wide / narrow   55.9 / 55.7 ps  43.9 / 43.9 ps
skew, ``clk_cfg``                           24.3 ps         26.9 ps
skew, every tree in shift                   89.3 ps         56.6 ps
insertion at FF, wide                       220.5 ps        226.1 ps
worst clock slew, SS                        116.4 ps        82.2 ps
==========================================  ==============  ==============

The clock report gives insertion and skew per tree, region, gate class and
gate (``build/colfax_dpd/final/clocks_*.txt``)::

    ss wide clk_wb  datapath+egress union   12140 sinks  47 macros  324.1  346.5  368.0  43.9
    ss wide clk_cfg cfg             tree      306 sinks  41 macros  294.6  308.0  321.5  26.9
    ss wide clk_wb  datapath band_copy class 2216 sinks             329.7  341.0  368.0  38.3
    ss wide clk_wb  datapath tap      class  7610 sinks             338.8  348.9  360.5  21.7
    ss wide clk_wb  datapath read     class    40 sinks  40 macros  324.1  330.1  336.8  12.7

The insertion goal of 360 ps is missed by 8.0 ps (``make check-clock-goals``
fails with ``clock_report: FAIL ss wide clk_wb datapath+egress insertion 368.0
ps over 360 ps``, and the item stands in ``signoff/pending``); the skew goal and every
release's targets are met (``make check-clocks`` passes). The clock slew
check passes in every mode at SS, TT and FF, worst 82.2 ps at a region
driver's input.

Second netlist
--------------

The sources with the 2.1 change taken out synthesize to another netlist
(setup at synthesis -229.6 ps against -154.7 ps with ideal clocks, 91,238
cells on the final layout against 90,031). The
same flow gave 368.7 ps of insertion and 43.9 ps of skew in wide at SS
(367.1 ps and 43.9 ps in narrow), setup +39.4 ps and hold +11.6 ps at
FF on the flow's own timing: the same figures within 1 ps, and the same miss
of the insertion goal::

    clock_report: ss wide clk_wb datapath+egress union 12140 47 324.8 350.8 368.7 43.9

Sign-off
--------

``signoff run signoff/colfax_dpd.toml --record`` (after the fixes below)::

    PASS  slack        54 of 54 items passed
    PASS  faults       23 of 23 items passed
    figures: ... cell_area_um2=12199 power_mw=205.72 setup_slack_ns=0.042599 hold_slack_ns=0.01188 ...
    SIGNOFF PASS colfax_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=====================================  ================  ================
Figure                                 2.1 (r30)         3.0
=====================================  ================  ================
setup, wide at SS                      +28.5 ps          +42.6 ps
setup, narrow and shift at SS          +223.9, +522.5    +193.4, +509.7
hold, worst (FF)                       +10.8 ps          +11.9 ps
power at the workload, TT (estimate)   204.3 mW          205.7 mW
IR drop (estimate)                     1.75%             1.75% (12.3 mV)
SLVT share                             17.6%             19.0%
cells (final, fill apart)              83,045            90,031
=====================================  ================  ================

The worst setup path in wide at SS is now inside tap B4
(``fraction_held[1]`` to ``ramp_i_low[18]``, both under the tap gate). The
worst path of 2.1, a CORDIC step of band A's magnitude
(``g_step[5].x_next[6]`` to ``g_step[6].g_y.y_next[19]``), has +46.9 ps on the
flow's own timing of the final layout: both registers hang on band A's gate in
region 0, the clock pessimism removed on their common path is 50.3 ps, as it
would be on any layout that keeps them under one gate, and the gain comes from
the path itself, which repair now holds to a 30 ps margin (20 ps in 2.1), not
from the top tree. The own checks passed except ``check-clock-goals``; the
equivalence check folded 10 copies and proved the netlist in 26 s; the bench
at seeds 0 to 60 passed 1,464 runs; the bank-gate enables keep 123.4 ps of
setup slack.

Faults of the new own checks: ``bank_gates_without_reset`` (table clocks on
the joined run), ``enable_slack_low``, ``weak_clock_buffer`` (clock slew
check) and ``gate_copy_enable`` (the fold before the equivalence check).

Views
-----

``make compare-views RELEASED_VIEW_DIR`` with the 2.1 views::

    LEF: size, header and every pin identical, obstructions differ
    pins: identical (260 pins in the same order and places)
    Liberty: 59815 values differ within 1% or 0.5 ps, 325728 beyond it by allowance, 0 beyond it without one
    compare_views: PASS

Every timing model moved, since the trees are new; ``doc/view_changes_3_0.txt``
gives each interface's cause. The views' check and the flat top passed.

Not run or not met
------------------

The insertion goal is missed on both netlists. The read-clock leads spread
around the 15 ps of the specification (5 to 30 ps on estimates). The first
sign-off run on this layout erred in its faults check, because the project's
copies filled the disk and because ``check-clocks`` then held the 3.0 goal,
so that fault ``write_clock_floating`` found its command failing without the
fault; the goals moved to ``check-clock-goals`` and the disk was cleared.
