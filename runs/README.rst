Runs
====

Each row is a run that decided something. Slack is setup at SS in mode
``wide`` with 5% OCV (10% on the macros) and 20 ps uncertainty, from the
flow's own timing. Area is standard cells, macros apart. A dash means the
stage did not produce the figure.

===  =======  ==============================  ========  ========  =========  ========  ===  ======  ==========
Run  Commit   Stage reached                   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Cells   Area (um2)
===  =======  ==============================  ========  ========  =========  ========  ===  ======  ==========
r01  93ab501  synthesis, four taps            -185.8    -41529    --         --        --   57,700  8,388
r01  d626c0c  synthesis, five taps            -167.6    -31385    --         --        --   70,076  10,146
r02  2db3535  placement, four taps            +5.3      0         +14.8      --        --   65,054  8,933
r02  3f75865  placement, four taps, stitched  -19.1     -132.1    +14.7      --        --   --      --
r03  d626c0c  floorplan, five taps (stopped)  --        --        --         --        --   --      --
r03  517850c  placement, five taps            -13.0     -33.6     +14.7      --        --   82,655  11,603
r07  5b18385  final, five taps (SS)           +17.9     0         +14.6      0         0    87,953  --
r07  5b18385  final, five taps (FF)           +192.5    0         +3.5       0         0    87,953  --
r08  5b18385  sign-off, first whole run       -5208.3   --        -374.5     0         0    80,357  11,975
r09  e5dbb64  sign-off pass (SS)              +22.3     0         +28.2      0         0    80,234  11,951
r09  e5dbb64  sign-off pass (FF)              +200.9    0         +1.6       0         0    80,234  11,951
r13  2358a28  sign-off slack, pins (SS)       +30.7     0         +31.7      --        0    82,128  12,097
r13  2358a28  sign-off slack, pins (FF)       +198.7    0         +10.5      --        0    82,128  12,097
r14  762b1ed  sign-off, closure (SS)          +30.5     0         +31.8      0         0    82,679  12,208
r14  762b1ed  sign-off, closure (FF)          +204.5    0         +8.7       0         0    82,679  12,208
r15  2ff8665  release 1.0, clone (SS)         +30.5     0         +31.8      0         0    82,679  12,208
r15  2ff8665  release 1.0, clone (FF)         +204.5    0         +8.7       0         0    82,679  12,208
r16  f58b348  1.1 ECO, sign-off slack (SS)    +30.5     0         +31.8      --        --   82,687  12,208
r16  f58b348  1.1 ECO, sign-off slack (FF)    +204.5    0         +8.7       --        --   82,687  12,208
r17  ae1e26e  1.1 ECO in abstract (SS)        +30.5     0         +31.8      --        0    82,687  12,208
r17  ae1e26e  1.1 ECO in abstract (FF)        +204.5    0         +8.7       --        0    82,687  12,208
r18  4557a6d  release 1.1, clone (SS)         +30.5     0         +31.8      --        0    82,687  12,208
r18  4557a6d  release 1.1, clone (FF)         +204.5    0         +8.7       --        0    82,687  12,208
r19  6815f96  2.0 run 1, final (SS)           +28.3     0         +33.4      0         0    90,748  --
r19  af89b82  2.0 run 2, final (SS)           +25.5     0         +33.9      0         0    90,641  12,194
r19  af89b82  2.0 run 2, final (FF)           +188.7    0         +11.8      0         0    90,641  12,194
r20  d26b337  2.0 sign-off (SS)               +28.5     0         +33.4      0         0    83,045  12,194
r20  d26b337  2.0 sign-off (FF)               +203.4    0         +10.8      0         0    83,045  12,194
r21  73efd7a  release 2.0, clone (SS)         +28.5     0         +33.4      0         0    83,045  12,194
r21  73efd7a  release 2.0, clone (FF)         +203.4    0         +10.8      0         0    83,045  12,194
r24  8f7c443  main after 2.0, clone (SS)      +28.5     0         +33.4      0         0    83,045  12,194
r24  8f7c443  main after 2.0, clone (FF)      +203.4    0         +10.8      0         0    83,045  12,194
r25  --       trial 1, final (SS)             +27.0     0         +34.4      0         0    90,522  --
r25  --       trial 2, final (SS)             +23.6     0         +33.8      0         0    90,256  --
r27  a64cfd0  2.1 ECO, flow timing (SS)       +25.5     0         +33.9      --        0    83,045  12,194
r27  a64cfd0  2.1 ECO, flow timing (FF)       +188.7    0         +11.8      --        0    83,045  12,194
r29  a64cfd0  2.1 sign-off (SS)               +28.5     0         +33.4      --        0    83,045  12,194
r29  a64cfd0  2.1 sign-off (FF)               +203.2    0         +10.8      --        0    83,045  12,194
r30  2dca7c9  release 2.1, clone (SS)         +28.5     0         +33.4      --        0    83,045  12,194
r30  2dca7c9  release 2.1, clone (FF)         +203.2    0         +10.8      --        0    83,045  12,194
r34  345eca5  3.0 sign-off (SS)               +42.6     0         +33.2      --        0    90,031  12,199
r34  345eca5  3.0 sign-off (FF)               +209.3    0         +11.9      --        0    90,031  12,199
r35  345eca5  release 3.0, clone (SS)         +42.6     0         +33.2      --        0    90,031  12,199
r35  345eca5  release 3.0, clone (FF)         +209.3    0         +11.9      --        0    90,031  12,199
r36  6e7600a  3.0 clock stage, sign-off (SS)  +45.4     0         +35.4      --        0    89,920  12,185
r36  6e7600a  3.0 clock stage, sign-off (FF)  +231.2    0         +10.6      --        0    89,920  12,185
r37  a990539  release 3.0, clone (SS)         +45.4     0         +35.4      --        0    89,920  12,185
r37  a990539  release 3.0, clone (FF)         +231.2    0         +10.6      --        0    89,920  12,185
r38  5ab175a  3.1 sign-off (SS)               +47.0     0         +34.3      --        0    89,474  12,112
r38  5ab175a  3.1 sign-off (FF)               +217.6    0         +11.7      --        0    89,474  12,112
r39  7596b41  release 3.1, clone (SS)         +47.0     0         +34.3      --        0    89,474  12,112
r39  7596b41  release 3.1, clone (FF)         +217.6    0         +11.7      --        0    89,474  12,112
===  =======  ==============================  ========  ========  =========  ========  ===  ======  ==========

Rows up to r03 are the flow's own timing with ideal clocks before the clock
tree; r07 is on extracted parasitics of the final layout with the tree built.
Rows r08 and r09 are the sign-off command's figures over all three modes; the
r08 slack misses were on the scan ports and in mode shift (see its record). ``signoff.csv`` is
written by the sign-off command's ``--record`` option, now from run r36. The r13 rows are the sign-off
command's slack group alone, with hold the worst of the three modes; their DRC is the router's
count, and their cell count and area are read from the final DEF. Rows from r16 on are the
sign-off command's figures on the 1.1 layout; an ECO has no global-route overflow of its own. The r19 rows are the flow's own timing on extracted
parasitics, with the tap cells counted, as are the r25 rows of two trial layouts that were not committed; the r20, r21, r24 and r34 to r37 rows are the sign-off command's, with the flow's final cell count.

Records
-------

========================================  ===============================================================
Record                                    Subject
========================================  ===============================================================
``r01_trial_synthesis.rst``               cell counts at four and five taps, the choice of five
``r02_first_placement.rst``               first placement and the effect of stitching
``r03_five_taps.rst``                     the five-tap floorplan failure and its fix
``r04_own_simulations.rst``               clock switching, four-state reset, scan shift
``r05_bench_and_mutants.rst``             bench figures, coverage and the mutant survivors
``r06_equivalence.rst``                   the final netlist against the RTL
``r07_clock_tree_and_routing.rst``        clock trees, routing and the final layout
``r08_first_signoff.rst``                 the first whole sign-off run and its misses
``r09_signoff_pass.rst``                  the run that passed, and the misses mended before it
``r10_checks_on_bad_inputs.rst``          the project's own checks, each failing on a bad input
``r11_reset_overlaps_and_scan_exit.rst``  reset-pin overlaps, scan exit and lost resets on the frozen RTL
``r12_third_review_bench.rst``            bench sequences for the third review, run on the frozen RTL
``r13_pins_and_hold.rst``                 pins in index order, hold kept for the top, worst paths
``r14_closure_signoff.rst``               whole sign-off of the closure layout, figures recorded
``r15_release_1_0.rst``                   release 1.0 from a fresh clone: make signoff and the release run
``r16_release_1_1_eco.rst``               release 1.1 as an ECO: tests on 1.0, netlist change, sign-off groups
``r17_eco_inside_abstract.rst``           the change routed inside the 1.0 abstract, whole sign-off of 1.1
``r18_release_1_1.rst``                   release 1.1 from a fresh clone: make signoff and the release run
``r19_release_2_0_layout.rst``            the first layouts of release 2.0: fixed outline, clock gates, trees
``r20_release_2_0_signoff.rst``           whole sign-off of the 2.0 layout, power and views against 1.1
``r21_release_2_0.rst``                   release 2.0 from a fresh clone: make signoff with the release bars
``r22_bench_seeds.rst``                   every bench run at seeds 0 to 60, the bench's edge-count fault
``r23_flat_top.rst``                      the views timed flat inside a test top against the routed netlist
``r24_main_after_2_0.rst``                make signoff of the main line after 2.0 from a fresh clone
``r25_bank_gates_in_reset.rst``           a core reset with taps disabled, and two trial layouts that were stopped
``r26_bench_after_correction.rst``        the bench on the models' edge count at seeds 0 to 60, the acknowledge at completion
``r27_release_2_1_eco.rst``               release 2.1 as an ECO on the 2.0 layout: rewiring, routing inside the abstract, views
``r28_clock_switch_proof.rst``            formal proof of the clock switch, its clock model and the three controller versions
``r29_release_2_1_signoff.rst``           whole sign-off of the 2.1 layout, its figures against 2.0's, mutant survivors
``r30_release_2_1.rst``                   release 2.1 from a fresh clone: make signoff under the release bars, CI
``r31_ack_at_drain.rst``                  rate switches placed before a clk_cfg edge catch an early acknowledge, mutant 109
``r32_main_after_2_1.rst``                make signoff of the main line after 2.1 from a fresh clone, under the release bars
``r33_clock_distribution_trials.rst``     designed clock distribution: trials at the clock stage and three layouts
``r34_release_3_0_layout.rst``            the 3.0 layout, its clock budget against the layout, sign-off, second netlist and views
``r35_release_3_0.rst``                   release 3.0 from a fresh clone: make signoff under the release bars, CI
``r36_release_3_0_clock_stage.rst``       the 3.0 clock stage revised: causes of the insertion miss, trials, the layout that meets the goals, sign-off
``r37_release_3_0.rst``                   release 3.0 with the revised clock stage from a fresh clone: make signoff under the release bars, CI
``r38_release_3_1.rst``                   release 3.1: the update handshake mended and tested, the flow gate, the new layout and its sign-off
``r39_release_3_1.rst``                   release 3.1 from a fresh clone: make signoff under the release bars, CI
========================================  ===============================================================
