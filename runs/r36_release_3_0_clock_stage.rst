r36: the 3.0 clock stage revised, a layout that meets the clock goals, and its sign-off
=======================================================================================

Run r34's layout missed the insertion goal of release 3.0 (368.0 ps against
360 ps). This run found the causes on that layout's extracted wires, changed
the clock stage (commit 6e7600a), judged each change at the clock stage and
two of them on the final layout, built the final layout with ``make final``,
signed it off (``make signoff SIGNOFF_FLAGS=--record``) and built the second
netlist's layout with the same flow (``make robustness``). The figures are at
SS in mode wide, as the mean of the early and late arrival, unless named.

Causes on the r34 layout
------------------------

Each leaf tree's mean latency was read on the r34 layout three ways: on the
clock stage's placement estimates, on global-route estimates of the clock
stage's database, and on the final layout's extracted wires.

* From the clock pin, the estimates missed the routed figure by -16 to +28 ps,
  and by region: every leaf tree of region 3 came out 10 to 16 ps later once
  routed (``clkgate_band_a_r3``, ``clkgate_band_b_r3``, ``clkstage_ungated_3``,
  taps A2 and B2). Region 3's driver stands 1 um east of the trunk, so its
  branch is the shortest, and the router adds some 150 um to it to match the
  others; neither estimate sees that. Its driver's output read 197.1 ps on
  global-route estimates and 213.5 ps routed. The trim, measured from the clock
  pin, had given those trees 12 to 16 ps too much.
* Below the region drivers the placement estimates read every leaf tree 0.5
  to 7.3 ps later than the routed layout, evenly (taps alike), so they serve
  the trim there.
* The ten tap leaf trees spread from 126.8 to 144.9 ps below their region
  drivers. At five taps the tree builder's root cell drove a single buffer
  (a chain of two BUFx16f, about 22 ps of delay and nothing else), and tap B0's
  gate stood at its macros, 25 um from its leaf tree's root, which made its
  gate stage 35 ps against about 25.
* Half-step rounding of the trim let a trimmed tree land up to 9 ps past the
  common latency, on top of the region error.

Trials at the clock stage
-------------------------

Each trial was judged on the clock stage's estimates below the region drivers
(trials 11 to 17 continue the numbering of run r33).

=====  ==========================================================  ============================  ===============================
Trial  Change                                                      Tap leaf trees below the      Result
                                                                   region driver: mean, latest
=====  ==========================================================  ============================  ===============================
11     branch cells at a hub midway between the outermost region   --                            dropped: the trunk's 47 um way
       drivers, in the middle of the band, for branches of 117 um                                to the hub cost 13 ps and a
       against 165 um                                                                            52 ps slew at the branch cells;
                                                                                                 region 0's driver output 227.9
                                                                                                 ps against 210.5 ps
12     tap gates at the centre of their registers (nearest free    140.4, 154.4 ps               no gain: the row at tap B1's
       site in the row)                                                                          centre was full, and its gate
                                                                                                 landed 6 um east, in region 3
13     root cells that drive a single cell taken out, gates at     134.4, 149.9 ps               tap B0 latest, its gate 25 um
       their macros                                                                              from its root
14     12 and 13                                                   133.2, 154.4 ps               tap B1 as in 12
15     12 and 13, the gate to the nearest free site within ten     129.5, 139.7 ps               kept
       rows and inside its column's region
16     15, band gates at their registers too, leaf stages of one   129.2, 139.7 ps               kept; latest sink 348.2 ps on
       BUFx2, switch stages of a BUFx4 and six BUFx2, trims                                      estimates
       below the region drivers and by whole steps
17     16, read stage first cell chosen from four buffers          129.2, 139.7 ps               kept; leads 8.9 to 15.4 ps on
                                                                                                 estimates, against 4.6 to 30.0
=====  ==========================================================  ============================  ===============================

Trial 16 was routed to the final layout: insertion 353.0 ps, skew 49.2 ps.
The lowest sinks were read clocks (303.8 ps at tap B3's banks 3 and 0): the
read stage's trim cells, rounded to whole 18 ps steps, left the read-clock
leads between 6 and 24 ps on estimates and 10 to 26 ps routed. Trial 17 made
the stage's first cell one of BUFx6f, BUFx3, BUFx2 and BUFx4, which add 0, 2,
5 and 9 ps at SS ahead of the BUFx12f (measured on trial 16's clock stage by
swapping the cell at five read stages), and the lead aim 12 ps on estimates,
which the routed layout had read 2 to 4 ps larger.

The clock stage of the layout
-----------------------------

``make final`` from commit 6e7600a (the same database came out again after a
comment-only change of the stage; DEF SHA-256 938abea8...)::

    cts: 50 leaf tree root cells that drove a single cell taken out
    cts: common latency 129.2 ps at SS below the region drivers (333.6 ps from the clock pin on their mean arrival of 204.5 ps), the mean of 10 tap leaf trees (latest 139.7 ps)
    cts: 101 trim cells for 2161.0 ps in all
    cts: 50 trim cells at the read stages

The 101 trim cells stand ahead of the 41 table write gates of ``clk_cfg``
(75 cells, one or two each), 8 of the 10 band gate copies (9 cells), 4
regions' ungated stage cells (4), 2 delay lines' drivers (2), 4 ``clk_cfg``
stage cells (6) and the two switch stages (5). 56 leaf stage cells (one
BUFx2 each) stand ahead of the leaf trees of 100 sinks or less.

Every trim of the leaf trees, as the clock stage logged it (the net below the
trimmed gate-level cell, the count of trim cells and the ps that the estimate
asked for; the write gates' nets carry the synthesis names ``_0152xx_``)::

    clkstage_ungated_2_net, 1 cells for 25.2 ps
    clkstage_ungated_3_net, 1 cells for 24.6 ps
    clkstage_ungated_4_net, 1 cells for 25.0 ps
    clkstage_ungated_5_net, 1 cells for 33.9 ps
    clkgate_band_b_r5_clk, 2 cells for 41.3 ps
    clkgate_band_b_r0_clk, 1 cells for 21.6 ps
    clkgate_band_b_r2_clk, 1 cells for 31.0 ps
    clkgate_band_b_r3_clk, 1 cells for 22.7 ps
    clkgate_band_b_r4_clk, 1 cells for 27.7 ps
    clkgate_band_a_r0_clk, 1 cells for 21.1 ps
    clkgate_band_a_r2_clk, 1 cells for 29.1 ps
    clkgate_band_a_r4_clk, 1 cells for 26.2 ps
    clkstage_line_supply_net, 1 cells for 19.7 ps
    clkstage_line_b_net, 1 cells for 19.7 ps
    _015250_, 2 cells for 47.0 ps
    clkstage_cfg_0_0_net, 2 cells for 39.3 ps
    _015263_, 2 cells for 39.6 ps
    _015261_, 2 cells for 39.3 ps
    _015259_, 2 cells for 39.0 ps
    _015257_, 1 cells for 20.4 ps
    _015215_, 2 cells for 38.6 ps
    _015213_, 2 cells for 38.8 ps
    _015211_, 1 cells for 35.4 ps
    _015209_, 2 cells for 36.5 ps
    clkstage_cfg_5_0_net, 1 cells for 22.4 ps
    _015271_, 2 cells for 40.1 ps
    _015269_, 2 cells for 40.1 ps
    _015267_, 2 cells for 38.0 ps
    _015265_, 2 cells for 39.7 ps
    _015223_, 1 cells for 34.3 ps
    _015221_, 2 cells for 38.0 ps
    _015219_, 2 cells for 38.6 ps
    _015217_, 2 cells for 38.6 ps
    clkstage_cfg_4_0_net, 2 cells for 50.4 ps
    _015279_, 1 cells for 33.8 ps
    _015277_, 1 cells for 33.7 ps
    _015275_, 1 cells for 35.6 ps
    _015273_, 1 cells for 35.6 ps
    _015232_, 2 cells for 38.3 ps
    _015230_, 2 cells for 39.6 ps
    _015228_, 2 cells for 39.4 ps
    _015226_, 2 cells for 39.7 ps
    _015287_, 2 cells for 38.0 ps
    _015285_, 2 cells for 36.4 ps
    _015283_, 2 cells for 39.0 ps
    _015281_, 2 cells for 39.1 ps
    _015240_, 2 cells for 38.1 ps
    _015238_, 2 cells for 38.5 ps
    _015236_, 2 cells for 40.2 ps
    _015234_, 2 cells for 40.1 ps
    clkstage_cfg_2_0_net, 1 cells for 21.2 ps
    _015295_, 2 cells for 38.5 ps
    _015293_, 2 cells for 37.4 ps
    _015291_, 2 cells for 38.9 ps
    _015289_, 2 cells for 39.5 ps
    _015248_, 2 cells for 36.0 ps
    _015246_, 2 cells for 36.3 ps
    _015244_, 2 cells for 36.8 ps
    _015242_, 2 cells for 36.9 ps
    clkstage_switch_u_clock_switch_u_scan_wb_u_mux_6_net, 2 cells for 41.1 ps
    clkstage_switch_u_clock_switch_u_scan_nb_u_mux_6_net, 3 cells for 70.1 ps

The read stages took 12 BUFx6f, 5 BUFx3, 10 BUFx2 and 13 BUFx4 as first
cells and 50 trim cells; the leads read 8.9 to 15.4 ps
by bank and 11.6 to 13.5 ps by tap on estimates. The delay lines' leads stay
7.7, 12.8 and 16.9 ps, since their trims stand ahead of the shared driver.

Budget against the layout
-------------------------

Datapath clock on the final layout's extracted wires:

=============================================  =======  ===========================
Stage                                          Budget   Measured (running total)
=============================================  =======  ===========================
pin, pin buffer and switch mux                 75 ps    70.8 ps
scan mux                                       105 ps   98.5 ps
top tree to the region driver's output         205 ps   208.7 to 216.1 ps
gate level (tap gate output)                   240 ps   242.5 to 252.0 ps
leaf tree to the sinks                         360 ps   327.1 to 353.8 ps (taps),
                                                        329.7 to 343.0 ps (band gate copies)
read clocks below the bank-gate stage          lead     314.2 to 339.9 ps
=============================================  =======  ===========================

The top tree and the gate level still take up to 11 and 12 ps more than
budgeted, and the leaf trees, 120 to 140 ps below their region drivers, make
it up.

Clock report
------------

``make check-clock-goals`` passes on both layouts::

    ss wide   clk_wb datapath+egress union 12140 sinks 47 macros  313.4  337.4  353.8  40.4
    ss narrow clk_nb datapath+egress union 12140 sinks 47 macros  312.4  336.4  352.8  40.4
    ss wide   clk_cfg cfg            tree    306 sinks 41 macros  278.7  288.1  297.2  18.4
    ss wide   clk_wb datapath tap      class 7610 sinks            327.1  340.1  353.8  26.7
    ss wide   clk_wb datapath band_copy class 2216 sinks           329.7  336.3  343.0  13.3
    ss wide   clk_wb datapath read     class   40 sinks 40 macros  314.2  326.0  339.9  25.8
    ss shift  scan_clk datapath+egress union                       276.2  300.2  316.6  40.4
    ff wide   clk_wb datapath+egress union                         191.8  208.8  220.9  29.1

Second netlist
--------------

The sources with the 2.1 change taken out, through the same flow
(``make robustness``, its synthesis and placement from earlier in the session
reused by content): 49 root cells taken out, common latency 129.8 ps below the
region drivers (latest tap 142.8 ps), 93 trim cells, 55 at the read stages.
Its clock report::

    ss wide   clk_wb datapath+egress union 12140 sinks 47 macros  311.9  338.1  353.1  41.3
    ss narrow clk_nb datapath+egress union 12140 sinks 47 macros  310.9  337.0  352.1  41.3
    ss wide   clk_cfg cfg            tree    306 sinks 41 macros  276.9  288.4  297.7  20.8

so the second layout meets the insertion and skew goals too; its flow timing
reads setup +36.2 ps at SS and hold +12.5 ps at FF.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`` on the checkout at
commit 6e7600a with the open-items list emptied (commit after it), beside the
second netlist's flow::

    PASS  slack        54 of 54 items passed
    PASS  faults       23 of 23 items passed, 864 s
    figures: ... cell_area_um2=12185 ... power_mw=205.64 ... setup_slack_ns=0.045424 hold_slack_ns=0.010622 ...
    SIGNOFF PASS colfax_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    sign-off: colfax_dpd signed off, every own check passed

=====================================  ================  ================  ================
Figure                                 2.1 (r30)         3.0 (r34)         3.0 (r36)
=====================================  ================  ================  ================
insertion, datapath with egress, wide  370.0 ps          368.0 ps          353.8 ps
insertion, narrow                      373.4 ps          366.7 ps          352.8 ps
skew, wide / narrow                    55.9 / 55.7 ps    43.9 / 43.9 ps    40.4 / 40.4 ps
skew, ``clk_cfg``                      24.3 ps           26.9 ps           18.4 ps
skew, every tree in shift              89.3 ps           56.6 ps           47.1 ps
insertion at FF, wide                  220.5 ps          226.1 ps          220.9 ps
worst clock slew, SS / TT / FF         116.4 ps (SS)     82.2 / 78.8 /     80.3 / 76.9 /
                                                         78.2 ps           76.3 ps
setup, wide at SS                      +28.5 ps          +42.6 ps          +45.4 ps
setup, narrow and shift at SS          +223.9, +522.5    +193.4, +509.7    +193.2, +510.5
hold, worst (FF)                       +10.8 ps          +11.9 ps          +10.6 ps
power at the workload, TT (estimate)   204.3 mW          205.7 mW          205.6 mW
IR drop (estimate)                     1.75%             1.75%             1.75% (12.3 mV)
SLVT share                             17.6%             19.0%             22.3%
cells (final, fill apart)              83,045            90,031            89,920
bank-gate enable setup slack           107.8 ps (r32)    123.4 ps          141.6 ps
=====================================  ================  ================  ================

The worst setup path in wide at SS is again release 2.1's, a CORDIC step of
band A's magnitude (``g_step[6].x_next[7]`` to ``g_step[7].g_y.y_next[18]``),
at +45.4 ps against +28.5 ps in 2.1. Both registers hang on one band gate, so
the clock pessimism on their common path is removed as in 2.1, and the gain
comes from the path itself, which repair holds to a 30 ps margin (20 ps in
2.1), not from the top tree. The worst hold at FF, +10.6 ps, is the write
data of band B's delay line, whose clock pins lead the line's registers by
design. The SLVT share rose from 19.0% to 22.3% on the new placement and
repair, within the 35% limit.

The own checks: clock report (targets and goals), clock slew at SS, TT and
FF in every mode (worst 80.3 ps at SS, region 5's driver input), SLVT share,
scan shift simulation (12 chains), clock-switch simulation and proof,
four-state reset check, table clocks, bank-gate enable slack (141.6 ps), the
bench at seeds 0 to 60 (1,464 runs), equivalence (10 copies folded, proved
in 34 s) and the flow gate, all passing. The views' check, the flat top
(456 of 456 slacks within 1.76 ps in each mode and corner) and the clock
tables passed. ``make compare-views`` with the 2.1 views: LEF size, header
and every pin identical, 260 pins in the same order and places, 49,569
Liberty values within 1% or 0.5 ps and 324,875 beyond it by allowance, none
without one. A first ``make compare-views`` in this run read the r34 layout
figures that the views folder still held, before ``make check-views`` wrote
the new ones, and was run again.

Mutant survivor 10
------------------

The sign-off command's mutant check lists survivors 10 (all), 90, 96 and 109
(control), as on the r34 layout. Survivor 10 holds the enable of the shaping
table's write gate at 1, which changes no function but the table's write
clock, so the bench cannot see it. Applied at RTL as
``tests/cases/shaping_write_gate_always_on.patch``, the own table clock check
(``scripts/table_clock_check.sh``) fails on it in every run, 1,513 errors in
the last (``write edge without a table write (write enable 0)`` at
``u_envelope_path.u_shaping.u_macro``).

Not run or not met
------------------

The clock stage's trims and the read stages' first cells are sized on
placement estimates; the routed read-clock leads come out 9.1 to 18.3 ps by
bank. The top tree (208.7 to 216.1 ps at the region drivers) and the gate
level (242.5 to 252.0 ps) stay over their budgets of 205 and 240 ps. The
release run from a fresh clone is a run of its own.
