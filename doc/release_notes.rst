Colfax-DPD release notes
========================

The block ``colfax_dpd`` has had three base layouts. Release 1.0 is the
first layout and 1.1 a functional change made on it. Release 2.0 is a new
layout with the function of 1.1 and clock gates on the table macros, and 2.1
a change made on that layout. Release 3.0 is a new layout of 2.1's function
with a designed clock distribution. Releases 2.0 and 2.1 are rebuilt from
commit 2dca7c9, whose ``make signoff`` builds both, and 1.0, 1.1 and 3.0
each from its own release commit. Every figure in a release's table is given
with the run that measured it and the commit that the run read. The current
release is described in the README and the integration notes.

The register files have a typical-only timing view and no power model of
their own, so in every release the figures on paths through them, the power
and the IR drop are estimates, as the sign-off command notes.

Release 3.0
-----------

Release 3.0 is commit 91e8ae4. It keeps the function, registers, latency,
die, rows, pins, pin order and macro places of release 2.1 on a new layout,
synthesized, placed and routed from the sources, with a clock distribution
built by script from the floorplan (specification, section Clock
distribution). It had goals of 360 ps of insertion and 45 ps of skew at SS,
against the 380 ps and 60 ps that every release meets.

Rebuilding
~~~~~~~~~~

Clone commit 91e8ae4 afresh beside a checkout that finds the sign-off lock,
link ``build/`` to an empty folder and run::

    make signoff SIGNOFF_FLAGS=--release

In run r37 this rebuilt the layout of run r36 byte for byte (final DEF and
abstract) and ended ``SIGNOFF PASS`` under the release bars (30 checks
passed, 23 of 23 faults, 20 of 20 recorded figures), with every own check
and the views' checks passing and nothing in ``signoff/pending``.

Figures
~~~~~~~

==========================================  ==================  ===========================================  ==========
Target                                      Limit or goal       Measured                                     Run
==========================================  ==================  ===========================================  ==========
Insertion, either clock pin, SS             <= 360 ps (goal)    353.8 ps wide, 352.8 ps narrow               r36, r37
Skew, datapath with egress, SS              <= 45 ps (goal)     40.4 ps wide and narrow                      r36, r37
Skew, ``clk_cfg``, SS                       <= 45 ps (goal)     18.4 ps                                      r36, r37
Clock slew at every clock pin               <= 116 ps           80.3 ps at SS, 76.9 TT, 76.3 FF              r36
Setup, wide at SS                           >= +30 ps (goal)    +45.4 ps (TT +188.1, FF +231.2)              r36, r37
Setup, narrow and shift at SS               >= 0                +193.2 ps and +510.5 ps                      r36
Hold, every mode                            >= 6 ps             +10.6 ps at FF, +20.0 TT, +24.4 SS           r36, r37
Power at the workload, TT (estimate)        <= 216.7 mW         205.6 mW                                     r36
SLVT share                                  <= 35%              22.3%                                        r36
Static IR drop per rail (estimate)          <= 2%               1.75% (12.3 mV)                              r36
Bank-gate enable setup slack                >= 100 ps           141.6 ps                                     r36
Throughput, latency                         1474.56 MS/s, 37    1474.6 MS/s, 37 cycles wide and narrow       r36
Views against 2.1                           pins and size kept  abstract size and 260 pins identical         r36
DRC, LVS, routing                           clean               0 router violations                          r36, r37
==========================================  ==================  ===========================================  ==========

Integration
~~~~~~~~~~~

Nothing changed at the pins against 2.1, but every shape of the block was
new, so a top took the 3.0 abstract and every 3.0 timing model. The causes
of the models' changes against 2.1 are listed in
``doc/view_changes_3_0.txt``.

Found after the release
~~~~~~~~~~~~~~~~~~~~~~~

Two faults of the update handshake were found in the 3.0 RTL, and release
3.1 mends them. A core reset from about 7 ns after the write of ``UPDATE``
until the core's acknowledge fell left the core unconfigured with ``UPDATE``
reading 0, so the update was lost. A write that set ``TX_ENABLE`` and
``UPDATE`` together could start transmission with the old settings where
the enable's synchronizer resolved a datapath edge before the request's,
and the update then waited until ``TX_ENABLE`` was cleared. The CI flow gate
of 3.0 read the route stage's router count and the slack of mode wide only.

Release 2.1
-----------

Release 2.1 is commit 2dca7c9. It mends a core reset that finds a tap
disabled. Each bank read gate now takes the tap gate's enable, which is also
open in a core reset, so every edge of a tap clock reaches exactly the bank
whose word it selects (specification, section Release 2.1). It is a
functional ECO on the routed 2.0 layout. At that commit the 2.0 sources and
flow stand as they were released and make rebuilds 2.0 from them, while the
RTL change and the bench run that shows it are patches in
``eco/release_2_1/``, applied to a copy of the sources. The change moves one
input of each of the 40 bank-enable gates to the tap gate's enable net, adds,
removes and moves no cell, leaves the clock trees as they were, and routes 26
nets inside the 2.0 abstract (run r27). The 2.1 netlist is proved equal to a
synthesis of the patched RTL.

Rebuilding
~~~~~~~~~~

Releases 2.0 and 2.1 are rebuilt together. Clone commit 2dca7c9 afresh, link
``build/`` to an empty folder and run::

    make signoff SIGNOFF_FLAGS=--release

This rebuilds the 2.0 layout from synthesis, makes the 2.1 change on it, and
runs the sign-off command under the release bars on both configurations,
with the own checks and the views of each. It passes only if both runs end
``SIGNOFF PASS`` and every part exits 0. In run r30 it rebuilt the 2.0 layout
(final DEF, netlist and abstract identical to those of 73efd7a) and the 2.1
change, and ended ``SIGNOFF PASS`` on both configurations under the release
bars (30 checks passed and 18 of 18 faults on 2.0, 31 passed and 5 of 5
faults on 2.1), with every own check of both passing, the views built and
checked, and nothing in ``signoff/pending``.

Figures
~~~~~~~

The figures are those of run r30, which equal those of the whole 2.1 run
r29, on the layout of commit 2dca7c9.

================================================  ==================================  ================================================  ============================  ================
Target                                            Limit                               Measured                                          Run                           Commit
================================================  ==================================  ================================================  ============================  ================
Setup, wide (SS, 5% OCV, 20 ps)                   slack >= +25 ps                     +28.5 ps (TT +145.2, FF +203.2)                   r30, sign-off                 2dca7c9
Setup, narrow and shift                           slack >= 0                          +223.9 ps and +522.5 ps at SS                     r30, sign-off                 2dca7c9
Hold, every mode                                  slack >= 6 ps                       +10.8 ps at FF, +19.2 ps at TT, +33.4 ps at SS    r30, sign-off                 2dca7c9
Bank-gate enables                                 setup slack >= 100 ps               107.8 ps at worst, 40 enables (hold 103.9 ps)     r27, r30, enable slack        a64cfd0, 2dca7c9
Change bounds                                     cells added <= 40, removed <= 40,   0, 0, 0, 26                                       r30, sign-off frozen and      2dca7c9
                                                  moved 0, nets rerouted <= 120                                                         goals
Pins, pin order, outline, clock tree, placement   equal to 2.0's                      unchanged                                         r30, sign-off frozen          2dca7c9
Insertion and skew                                within 2 ps of 2.0's                within 0.3 ps in every tree, mode and corner;     r27, r30, clock comparison    a64cfd0, 2dca7c9
                                                                                      370.0 ps and 55.9 ps wide at SS
Power at the workload (TT)                        <= 216.7 mW                         204.3 mW, estimate; register files 156.4 mW       r30, sign-off                 2dca7c9
Static IR drop                                    <= 2% per rail                      1.75% (12.3 mV), estimate                         r30, sign-off                 2dca7c9
Table macro clocks                                each bank clocked exactly when its  all 12 runs of the 2.1 list and the two 2.0 runs  r27, r30, table clock check   a64cfd0, 2dca7c9
                                                  word is selected                    that it joins; the 2.0 RTL fails the joined run
                                                                                      with 88 errors
Equivalence                                       the 2.1 netlist equals a synthesis  proved (sign-off equiv; own check in 61 s)        r27, r30                      a64cfd0, 2dca7c9
                                                  of the patched RTL
Views                                             LEF and pin order identical to      LEF and 260 pins identical; every Liberty value   r27, r30, view comparison     a64cfd0, 2dca7c9
                                                  2.0's; Liberty within 1% or 0.5 ps  within the limits, none listed
                                                  or listed
Bench, coverage, mutants                          every run passes; 90% lines and     18 of 18; 99.5% lines, 99.4% branches; 29 of 30   r30, sign-off                 2dca7c9
                                                  branches; 85% and 70% of mutants    and 17 of 20
Throughput, latency                               1474.56 MS/s per band; <=           1474.56 MS/s; 37 wide, 37 narrow                  r30, bench                    2dca7c9
                                                  40 cycles, equal at both rates
DRC, LVS, routing                                 clean                               0 violations beyond the markers that stock        r30, sign-off                 2dca7c9
                                                                                      blocks show
================================================  ==================================  ================================================  ============================  ================

Integration
~~~~~~~~~~~

Release 2.1 changes nothing at the pins. The abstract is byte for byte
2.0's, the pin order is 2.0's, and every Liberty value of the eight timing
models lies within 1% or 0.5 ps of 2.0's, so the top keeps the 2.0 abstract
and models. Function, register map and the rules for the reset pins and
clocks are those of 2.0.

Verification
~~~~~~~~~~~~

The main line after 2.0 also closed its verification items. The bench takes
its event windows from its models' edge count, so all 1,464 runs at seeds 0 to
60 pass in the simulator and in Verilator (``make bench-seeds``, run r26). The
reference model raises the update acknowledge when the update completes, also
for a rate switch. A formal proof of the clock-switch controller with both
muxes passes in 111 s and fails on the fault ``clock_switch_no_wait`` (``make
clock-switch-proof``, run r28), as the specification describes in section
Proof of the clock switch. In it control survivor 90 fails the overlap and
whole-pulse properties and so is a caught fault, while the planted
clock-switch fault of 1.1 and survivor 97 are proved equal to the design by
miters from the states their arguments need. The 1.1 fault acts only inside
the controller's reset. The fifth review's cases are in the design review,
cases 35 to 38.

After the release
~~~~~~~~~~~~~~~~~

The main line after the release added a bench sequence and a fault and
nothing else. The narrow run's sequence ``ack_at_drain`` places rate
switches before a ``clk_cfg`` edge without a core reset, and the fault
``update_ack_early_plain`` (the early acknowledge with ``switch_at_drain``
left out of the list) fails it (run r31). Run r31 also showed that control
survivor 109 of the 2.1 draw acknowledges in the same cycle as the design,
not early as run r29 said. From a fresh clone of commit aaaf113, ``make
signoff SIGNOFF_FLAGS=--release`` again ended ``SIGNOFF PASS`` on both
configurations (19 of 19 faults on 2.0, 5 of 5 on 2.1), with every own check
passing and the layouts and abstract identical to those of run r30 (run
r32).

Open at the release
~~~~~~~~~~~~~~~~~~~

The register-file paths, the power and the IR drop rest on the macros'
typical-only views and are estimates, and the margins of 2.0 stand (3.5 ps
of setup above the goal, 4.1 ps of skew, 6.6 ps of insertion). In the
release's bench an early update acknowledge is seen only by the sequence
``switch_at_drain``, because every other compared switch starts and ends
between the same two ``clk_cfg`` edges (run r26). The later ``ack_at_drain``
catches it without a core reset (run r31), but an acknowledge raised a little
later, ahead of the core's synchronizer, is still caught at only 7 of 61
seeds, because the models accept a switch one edge shorter than measured.
Control survivor 109 of the 2.1 draw (the settings block's switching flag
never set) repeats the datapath flush during a switch and raises no
acknowledge after a register-port reset in a switch, and no test or proof
covers it (run r31). The clock-switch proof leaves out metastability and
delays, and it needs ``clk_cfg`` well below the sources for the reset's end
state (a ratio of about 2.5 in its model, where the specified periods give
about 20). No compared sequence writes the 2.0 ``delays`` run's stimulus in
2.1, whose list joins it with ``gaps``.

Release 2.0
-----------

Release 2.0 is commit 73efd7a, the next base layout of the block. It has the
function, latency, registers, outline, pins and pin order of release 1.1,
whose changes are now part of the sources, and gates the clocks of the table
macros with a read gate on each of the 40 gain macros and a write gate on
each of the 41 table macros (specification, section Release 2.0). The layout
is new, with the die, rows, pins and macro places of 1.1 set in the
floorplan. ``scan_en`` is now timed for setup and hold in mode shift (design
review, case 30).

Rebuilding
~~~~~~~~~~

Release 2.0 is rebuilt from commit 2dca7c9 with ``make signoff``, which
builds 2.0 and 2.1 (section Release 2.1, Rebuilding). Run r30 rebuilt its
final DEF, netlist and abstract there, identical to those of 73efd7a.

At the release, a fresh clone of commit 73efd7a ran ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt the layout from synthesis and ended
``SIGNOFF PASS`` (30 checks passed, four not applicable) under the release
bars, with nothing open, every own check passing and the views built and
checked (run r21). The clone's final DEF, netlist and abstract are identical
to those of the whole sign-off run r20, whose figures the table gives.
``signoff/pending`` listed no open item.

Figures
~~~~~~~

Every figure is from run r20 on the layout of commit 73efd7a, which run r21
rebuilt identically.

================================================  ==================================  ================================================  ============================  ================
Target                                            Limit                               Measured                                          Run                           Commit
================================================  ==================================  ================================================  ============================  ================
Setup, wide (SS, 5% OCV, 20 ps)                   slack >= +25 ps (release 2.0)       +28.5 ps (TT +144.9, FF +203.4)                   r20, sign-off                 d26b337
Setup, narrow (30 ps)                             slack >= 0                          +224.1 ps at SS                                   r20, sign-off                 d26b337
Setup, shift (30 ps), ``scan_en`` free            slack >= 0                          +522.5 ps at SS                                   r20, sign-off                 d26b337
Hold, every mode (8 ps)                           slack >= 6 ps, kept for the top     +10.8 ps at FF, +19.2 ps at TT, +33.4 ps at SS    r20, sign-off                 d26b337
Hold of ``scan_en`` in shift                      slack >= 6 ps                       +52.9 ps at FF, +81.3 ps at TT, +128.1 ps at SS   r20, sign-off                 d26b337
Power at the workload (TT)                        <= 216.7 mW, the derived 206.4 mW   204.3 mW, estimate (1.1: 321.8 mW)                r20, sign-off                 d26b337
                                                  plus 5%
Register-file power at the workload               <= 164.3 mW                         156.4 mW, estimate (1.1: 272.3 mW)                r20, sign-off                 d26b337
Table macro clocks                                each bank clocked exactly when its  all 41 table macros in all 12 bench runs; a gain  r20, table clock check        d26b337
                                                  word is selected, each write clock  macro's read clock runs in 21.9% of the
                                                  exactly at its writes               workload's cycles on the average
Throughput                                        1474.56 MS/s per band               1.0 sample per cycle, 1474.56 MS/s                r20, bench workload           d26b337
Latency west to east                              <= 40 cycles, equal at both rates   37 wide, 37 narrow                                r20, bench                    d26b337
West input, east output delay                     40% in; 340 ps and 510 ps out       in the mode constraints, met                      r20, sign-off sdc and slack   d26b337
Port registers near the mean arrival              within 30 ps of the mean            the sign-off check of port registers passes       r20, sign-off clocks          d26b337
                                                                                      (port skew 55.5 ps)
Insertion delay                                   <= 380 ps                           370.0 ps wide, 373.4 ps narrow at SS              r20, clock report             d26b337
Skew per domain, datapath with egress             <= 60 ps                            55.9 ps wide, 55.7 ps narrow at SS; 24.3 ps on    r20, clock report             d26b337
                                                                                      ``clk_cfg``
Clock switching                                   no pulse < 339.084 ps, done in 8    339.1 ps, 5.9 ns; 38.9 ns; 0 hung overlaps        r20, clock-switching          d26b337
                                                  ``clk_nb`` cycles; east valids low                                                    simulation
                                                  within 50 ns of both pins low
SLVT share                                        <= 35%                              17.6% of cells                                    r20, SLVT script              d26b337
Outline, pins, pin order, macros                  equal to 1.1's                      275.40 x 137.70 um; 262 pins, pin order and 44    r20, floorplan against 1.1    d26b337
                                                                                      macro places identical to 1.1's                   and view comparison
Floorplan                                         2:1, keep-outs, pin sides, macro    floorplan check passes (1,247 checks); starting   r20, floorplan check          d26b337
                                                  orientation, layers M2-M7 and       utilization 62.12%
                                                  M8-M9
Static IR drop                                    <= 2% per rail at 2.0 mW a macro    1.75% (12.3 mV), estimate                         r20, sign-off                 d26b337
Scan                                              12 chains, full scan                12 chains, shift simulation passes                r20, scan shift simulation    d26b337
Clock gates                                       per tap and per band                10 tap, 2 band, 40 read and 41 write gates        specification, section        73efd7a
                                                                                                                                        Release 2.0
Cells                                             about 82,000 placed                 83,045 placed, 70,952 synthesized                 r20, sign-off                 d26b337
Equivalence                                       final netlist equal to the RTL      proved (sign-off equiv; own check in 48 s)        r20                           d26b337
Bench, coverage, mutants                          every run passes; 90% lines and     18 of 18 runs; 99.5% lines, 99.4% branches; 28    r20, sign-off                 d26b337
                                                  branches; 85% and 70% of mutants    of 30 and 15 of 20
DRC, LVS, routing                                 clean                               0 violations beyond the markers that stock        r20, sign-off                 d26b337
                                                                                      blocks show
================================================  ==================================  ================================================  ============================  ================

Integration
~~~~~~~~~~~

Release 2.0 changes no pin, no pin order and not the outline. The abstract
has 1.1's size and every one of its pins, and only its obstructions differ,
so the top must take the 2.0 abstract. Every timing model moved, since the
layout and its clock trees are new. In wide mode at SS the west inputs'
setup constraints fell by about 45 ps and their hold constraints rose by
about the same, the east outputs' clock-to-output rose by about 25 ps, and
the register port's arcs moved by up to 144 ps on single bits. The list of
view changes (``doc/view_changes_2_0.txt``) gives the cause of each
interface's change, and the integration notes give the figures. The shift
models now carry setup and hold arcs for ``scan_en``. The function, the
register map and every rule for the reset pins and clocks are those of 1.1.

Mutant survivors
~~~~~~~~~~~~~~~~

Run r20 left these mutant survivors, and those that act on power alone were
read by hand in the RTL commit. All-draw 10 (the shaping table's write gate
held open) and 23 and control 95 (a read gate's tap enable held at 1) change
only when a macro is clocked, which no port shows. The table clock check
catches 10 and 95. It fails on a write gate held open (fault
``write_gate_always_open``) and on a bank-0 read gate that ignores its tap
enable (fault ``read_gate_ignores_tap_enable``, the class of 95, caught in the
workload and enables runs). Mutant 23 holds the enable of tap B0's bank-1
gate, and no reachable state shows it. A tap is disabled only by an update,
which acts with transmit off, at least 128 cycles after the level reached
zero, and clears the level, and the core reset clears it too, so a disabled
tap's registered bank is always 0. The check passed with that enable held on
every tap's bank-1 gate, as this predicts. Control 90, 94, 97 and 106 are the
survivors of 1.1 (90, 94, 96 and 105 there). Of these, 106 (tap B3's gate held
open) is caught by the table clock check too, since a disabled tap that is
clocked selects a bank that was not read (fault ``tap_gate_always_open``,
workload and enables runs). Mutant 94 keeps tap A0's gate shut during a core
reset, which matters only if A0 is disabled across the reset. No bench run
does that (the joined run of run r25 disables other taps), and the table clock
check passed with it.

After the release
~~~~~~~~~~~~~~~~~

At the release the bench passed every run at its default seed, as sign-off
runs it, but failed 64 of 732 runs at seeds 0 to 60 (run r22). Its event
windows were placed on a count of rising edges that a change of rate between
a rising and a falling edge put out of step with its models' own count. The
bench has since been corrected (run r26, section Release 2.1).

Before release 2.1 the main line after 2.0 added the seed runs, the flat top
check, the table clock check of run r25 and four faults, and changed no RTL,
constraint or flow script. From a fresh clone of commit 8f7c443, before the
last of those faults and that run, ``make signoff`` ended ``SIGNOFF PASS``
(30 checks passed, 15 of 15 faults) with every own check passing, on a layout
identical to 2.0's (run r24). The views, timed flat inside a test top, agree
with the routed netlist within 1.51 ps on every port bit's setup and hold
slack in wide and narrow mode at SS, TT and FF (``make flat-top``, run r23),
as the integration notes give in section Flat timing in a top.

Open at the release
~~~~~~~~~~~~~~~~~~~

The register-file paths, the power and the IR drop rest on the macros'
typical-only views and are estimates. The margins are thin, with 3.5 ps of
setup above the +25 ps goal, 4.1 ps of skew and 6.6 ps of insertion. If a
core reset finds a tap disabled, the tap's gain register takes words in the
reset from banks that were not clocked, because the bank gates, unlike the
tap gate, are not open in a core reset (run r25). The words are never used.
Giving the bank gates the reset term on a new layout missed the clock
insertion and skew targets (384.6 and 388.0 ps, 61.2 and 77.8 ps), so it was
made as the ECO of release 2.1 instead.

Release 1.1
-----------

Release 1.1 is commit 4557a6d. It mends the four faults of the review of
release 1.0 (design review, cases 26 to 29) as a functional ECO on the routed
1.0 layout, made by patches to a copy of the sources. Release 2.0 has merged
those patches into the sources and removed the ECO stage, so the main line
does not build 1.1.

Rebuilding
~~~~~~~~~~

To rebuild 1.1, check out its commit in a clone of its own, link ``build/``
to an empty folder and run ``make signoff`` there, which builds 1.0 and the
1.1 change and signs off both (run r18 gives the steps). The sign-off
command's lock now holds the limits alone, and ``signoff lock`` in fresh
clones at 2ff8665, 4557a6d and 73efd7a gives ``LOCK PASS`` at each (0 of 1
locked files changed). No rebuild of 1.1 itself was run after the merge, so
whether it still ends ``SIGNOFF PASS`` there is not shown.

Figures
~~~~~~~

Every figure is from run r18 on commit 4557a6d.

================================================  ==================================  ================================================  ============================  ================
Target                                            Limit                               Measured                                          Run                           Commit
================================================  ==================================  ================================================  ============================  ================
Setup, wide (SS, 5% OCV, 20 ps)                   slack >= 0                          +30.5 ps (TT +159.3, FF +204.5)                   r18, sign-off                 4557a6d
Setup, narrow (30 ps)                             slack >= 0                          +243.8 ps at SS                                   r18, sign-off                 4557a6d
Setup, shift (30 ps)                              slack >= 0                          +525.0 ps at SS                                   r18, sign-off                 4557a6d
Hold, every mode (8 ps)                           slack >= 6 ps, kept for the top     +8.7 ps at FF, +19.4 ps at TT, +31.8 ps at SS     r18, sign-off                 4557a6d
Throughput                                        1474.56 MS/s per band               1.0 sample per cycle, 1474.56 MS/s                r18, bench workload           4557a6d
Latency west to east                              <= 40 cycles, equal at both rates   37 wide, 37 narrow                                r18, bench                    4557a6d
West input, east output delay                     40% in; 340 ps and 510 ps out       in the mode constraints, met                      r18, sign-off sdc and slack   4557a6d
Port registers near the mean arrival              within 30 ps of the mean            the sign-off check of port registers passes       r18, sign-off clocks          4557a6d
                                                                                      (port skew 50.1 ps)
Insertion delay                                   <= 380 ps                           354.5 ps wide, 362.2 ps narrow at SS              r18, clock report             4557a6d
Skew per domain, datapath with egress             <= 60 ps                            41.9 ps wide, 42.2 ps narrow at SS                r18, clock report             4557a6d
Clock tree against 1.0                            insertion and skew within 2 ps      within 2.0 ps in every mode, corner and domain    r18, clock comparison         4557a6d
Clock switching                                   no pulse < 339.084 ps, done in 8    339.1 ps, 5.9 ns; east valids low within          r18, clock-switching          4557a6d
                                                  ``clk_nb`` cycles; east valids low  38.9 ns; 0 hung overlaps                          simulation
                                                  within 50 ns of both pins low
SLVT share                                        <= 35%                              32.4% of cells                                    r18, SLVT script              4557a6d
Outline, pins, pin order                          unchanged from 1.0                  0 changes; 275.40 x 137.70 um; floorplan check    r18, sign-off frozen,         4557a6d
                                                                                      passes (1,247 checks)                             floorplan check
Change bounds                                     cells added <= 100, removed <= 60,  8, 0, 0, 20; clock tree and placement of 1.0      r18, sign-off frozen and      4557a6d
                                                  moved 0, nets rerouted <= 300       unchanged                                         goals
Equivalence                                       the 1.1 netlist equals a synthesis  12,398 of 12,398 registers proved                 r18, sign-off equiv and the   4557a6d
                                                  of the patched RTL                                                                    own equivalence check
Static IR drop                                    <= 2% per rail at 2.0 mW a macro    1.75% (12.3 mV)                                   r18, sign-off                 4557a6d
Power at the workload                             estimate                            321.8 mW, 272.3 mW of it the sign-off estimate    r18, sign-off                 4557a6d
                                                                                      for the register files
Scan                                              12 chains, full scan                12 chains, shift simulation passes                r18, scan shift simulation    4557a6d
Cells                                             about 82,000 placed                 82,687 placed, 70,032 synthesized                 r18, sign-off                 4557a6d
Bench, coverage, mutants                          every run passes; 90% lines and     18 of 18 runs; 99.5% lines, 99.4% branches; 30    r18, sign-off                 4557a6d
                                                  branches; 85% and 70% of mutants    of 30 and 15 of 20
DRC, LVS, routing                                 clean                               0 violations beyond the markers that stock        r18, sign-off                 4557a6d
                                                                                      blocks show
Views                                             abstract and pin order as 1.0's;    LEF and pin order identical; arcs within the      r18, view comparison          4557a6d
                                                  Liberty within 1% or 0.5 ps or      limits but those listed
                                                  listed
================================================  ==================================  ================================================  ============================  ================

Integration
~~~~~~~~~~~

Release 1.1 changes these interface rows (interface, sections Register-port
protocol, Requests that meet and Resets):

- Transmit enable set while an update is in flight keeps the core off until
  the update completes.
- No request is taken while the register port restores its shadows after its
  reset, so ``cfg_ack`` comes one ``clk_cfg`` cycle later there.
- Requests at the first and second ``clk_cfg`` edges after ``rst_cfg_n``
  falls are stated.
- While both reset pins are low, ``clk_wb`` now runs the datapath and egress
  trees, the east valids fall and ``east_supply`` is zero within 50 ns of the
  later pin falling, so ``clk_wb`` and ``clk_nb`` must run while both pins
  are low.

The abstract and the pin order are identical to 1.0's. Every Liberty arc
agrees with 1.0's within 1% or 0.5 ps except those listed with their cause in
``eco/release_1_1/view_changes.txt`` of that commit. They are the setup and
hold of ``cfg_req``, whose hold constraint is 68.5 ps lower at SS, a few
``cfg_wdata`` bits by up to 1.6 ps, and the minimum period of ``clk_wb`` in
narrow mode. The integration notes give the details.

After the release
~~~~~~~~~~~~~~~~~

After the release, a bench sequence for a core reset just after a switch to
narrow starts (``switch_at_drain``) catches control mutant 104. The other
four survivors (90, 94, 96, 105) cannot change what a port shows when the
block is run as specified (run r18, section After the release).

Open at the release
~~~~~~~~~~~~~~~~~~~

The register-file paths, the power and the IR drop are estimates, as for
1.0. The reference model raises the update acknowledge at the start of an
update, also for a rate switch, so the bench does not catch an early
acknowledge by comparing outputs, only by the sequence above. The planted
clock-switch fault in which the wide half ignores the narrow enable during
its reset is not caught by any check (it differs only from states in which
both enables are already set), and the four-state simulation leaves the wide
enable unknown during the controller's reset. The equivalence check of 1.1
needs about 70 minutes under load, so the configuration sets patience 10.

Release 1.0
-----------

Release 1.0 is commit 2ff8665, the first layout of the block.

Rebuilding
~~~~~~~~~~

Release 1.0 rebuilds from its commit in the same way as 1.1, with ``make
signoff`` in a clone of its own, and its lock check passes there (no rebuild
of 1.0 was run after the merge either). From a fresh clone of it, ``make
signoff`` ended ``SIGNOFF PASS`` (30 checks passed, four not applicable) with
every own check passing and the views built and checked, and ``signoff run
signoff/colfax_dpd.toml --release`` then ended ``SIGNOFF PASS`` with nothing
open (run r15). The clone's final layout is identical to that of run r14,
whose figures the table gives.

Figures
~~~~~~~

================================================  ==================================  ================================================  ============================  ================
Target                                            Limit                               Measured                                          Run                           Commit
================================================  ==================================  ================================================  ============================  ================
Setup, wide (SS, 5% OCV, 20 ps)                   slack >= 0                          +30.5 ps (TT +159.3, FF +204.5)                   r14, sign-off                 762b1ed
Setup, narrow (30 ps)                             slack >= 0                          +245.3 ps at SS                                   r14, sign-off                 762b1ed
Setup, shift (30 ps)                              slack >= 0                          +525.0 ps at SS                                   r14, sign-off                 762b1ed
Hold, every mode (8 ps)                           slack >= 6 ps, kept for the top     +8.7 ps at FF, +19.4 ps at TT, +31.8 ps at SS     r14, sign-off                 762b1ed
Throughput                                        1474.56 MS/s per band               1.0 sample per cycle, 1474.56 MS/s                r14, bench workload           762b1ed
Latency west to east                              <= 40 cycles, equal at both rates   37 wide, 37 narrow                                r14, bench                    762b1ed
West input, east output delay                     40% in; 340 ps and 510 ps out       in the mode constraints, met                      r14, sign-off sdc and slack   762b1ed
Port registers near the mean arrival              within 30 ps of the mean            the sign-off check of port registers passes       r14, sign-off clocks          762b1ed
                                                                                      (port skew 50.1 ps)
Insertion delay                                   <= 380 ps                           354.4 ps wide, 362.2 ps narrow at SS              r14, clock report             762b1ed
Skew per domain, datapath with egress             <= 60 ps                            41.9 ps wide, 42.2 ps narrow at SS                r14, clock report             762b1ed
Clock switching                                   no pulse < 339.084 ps, done in 8    339.1 ps, 5.9 ns; reset overlaps and scan exits   r14, clock-switching          762b1ed
                                                  ``clk_nb`` cycles                   end out of reset                                  simulation
SLVT share                                        <= 35%                              32.4% of cells                                    r14, SLVT script              762b1ed
Outline                                           2:1, 62% starting utilization; die  275.40 x 137.70 um, 37,922.6 um2, 62.00%          r14, floorplan check and      762b1ed
                                                  37,540 to 38,300 um2                                                                  sign-off goals
Pins, macros, layers                              each bus in index order, each       floorplan check passes (1,247 checks), 9 pin      r14, floorplan check          762b1ed
                                                  interface one group; M2-M7 signal,  groups
                                                  M8-M9 power
Static IR drop                                    <= 2% per rail at 2.0 mW a macro    1.71% (12.0 mV)                                   r14, sign-off                 762b1ed
Power at the workload                             estimate                            315.6 mW, 266.9 mW of it the sign-off estimate    r14, sign-off                 762b1ed
                                                                                      for the register files
Scan                                              12 chains, full scan                12 chains of 1,032 flip-flops, shift simulation   r14, scan shift simulation    762b1ed
                                                                                      passes
Clock gates                                       per tap and per band                10 tap and 2 band gates                           specification                 2ff8665
Cells                                             about 82,000 placed                 82,679 placed, 70,638 synthesized                 r14, sign-off                 762b1ed
Macros                                            36 at the planned four taps         44 at ``TAPS`` = 5, set from the first synthesis  r14, sign-off; r01            762b1ed, d626c0c
                                                                                      (r01)
Bench, coverage, mutants                          every run passes; 90% lines and     18 of 18 runs; 99.5% lines, 99.4% branches; 30    r15, sign-off                 2ff8665
                                                  branches; 85% and 70% of mutants    of 30 and 14 of 20
DRC, LVS, routing                                 clean                               0 violations beyond the markers that stock        r14, sign-off                 762b1ed
                                                                                      blocks show
================================================  ==================================  ================================================  ============================  ================

The locked limits' ``cells`` setting (164,000) is a ceiling, not a planned
count. The sign-off command's size check holds the synthesized netlist to at
most 1.5 times it. The requirements' figure of about 82,000 cells is the
project's own target, and the table reports it from the run.

The exit criteria of the requirements are shown by these runs. All three
modes close on one routed layout with every target met in sign-off runs r14
and r15, whose timing covers wide, narrow and shift at SS, TT and FF. The
clock-switching simulation passes in the same runs' own checks. The measured
west-to-east latency is 37 cycles at both rates, within 40, in the bench of
runs r14 and r15 (figures ``bench_latency_wide_cycles`` and
``bench_latency_narrow_cycles``).

The RTL was frozen at commit d626c0c. It changed after the freeze only for
the six cases of the third review (design review, cases 20 to 25), each
named in its commit.

Open at the release
~~~~~~~~~~~~~~~~~~~

The register-file paths, the power and the IR drop rest on the macros'
typical-only views and are estimates. Control mutants stand at 70%, the bar
itself, since five survivors change nothing that a port shows and one is
equivalent (run r14). The review of release 1.0 (design review, section
Review of release 1.0) read the released control against the requirements,
the specification and the interface, that is the register port, settings
crossing, transmit and update, resets and the switch controller. It
therefore covers the control part of the architecture changes after the
first two reviews (the rate carried by the update) and of the third review's
fixes. It did not read the datapath arithmetic (latency 32 + ``TAPS``, the
five taps, the gain and supply paths), the layout or the constraints, which
have had no review beyond the sign-off checks. The views have not been timed
flat inside a top.
