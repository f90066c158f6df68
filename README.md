# Colfax-DPD

Colfax-DPD is the dual-band envelope-tracking predistortion actuator of one
transmit chain, hardened as one ASAP7 block, `colfax_dpd`. Two complex sample
streams enter on the west edge. The block computes a supply level from the sum
of both band magnitudes, sends it east as a 12-bit supply-modulator drive, and
multiplies each band's samples, tap by tap, by gains looked up from that level
and from the band's own magnitude. It runs at 1474.56 MHz in wide mode and
983.04 MHz in narrow mode (SS, 0.63 V, 100 C), with five memory taps per band,
about 83,000 placed cells and 44 register-file macros, in a 275.4 x 137.7 um
outline. Each gain macro's read clock and each table macro's write clock has
its own clock gate, so a macro is clocked only when it is read or written.

![Final layout of release 2.1](doc/images/colfax_dpd_eco21_final.png)

## Release 2.1

Release 2.1 mends a core reset that finds a tap disabled: each bank read gate
now takes the tap gate's enable, which is also open in a core reset, so
every edge of a tap clock reaches exactly the bank whose word it selects
(specification, section Release 2.1). It is a functional ECO on the routed
2.0 layout. The 2.0 sources and flow stay as they are and `make` rebuilds
2.0 from them; the RTL change and the bench run that shows it are patches
in `eco/release_2_1/`, applied to a copy of the sources. The change moves
one input of each of the 40 bank-enable gates to the tap gate's enable net,
adds, removes and moves no cell, leaves the clock trees as they were, and
routes 26 nets inside the 2.0 abstract (run r27). The 2.1 netlist is proved
equal to a synthesis of the patched RTL.

Release 2.1 is commit 2dca7c9. From a fresh clone of it, with `build/`
linked to an empty folder, `make signoff SIGNOFF_FLAGS=--release` rebuilt
the 2.0 layout (final DEF, netlist and abstract identical to those of
73efd7a) and the 2.1 change, and ended `SIGNOFF PASS` on both configurations
under the release bars (2.0: 30 checks passed, 18 of 18 faults; 2.1: 31
passed, 5 of 5 faults), with every own check of both passing, the views
built and checked, and nothing in `signoff/pending` (run r30). The register
files have a typical-only timing view and no power model of their own, so
figures on paths through them, the power and the IR drop are estimates, as
the sign-off command notes. The figures below are those of run r30, which
equal those of the whole 2.1 run r29, on the layout of commit 2dca7c9.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, wide (SS, 5% OCV, 20 ps) | slack >= +25 ps | +28.5 ps (TT +145.2, FF +203.2) | r30, sign-off |
| Setup, narrow and shift | slack >= 0 | +223.9 ps and +522.5 ps at SS | r30, sign-off |
| Hold, every mode | slack >= 6 ps | +10.8 ps at FF, +19.2 ps at TT, +33.4 ps at SS | r30, sign-off |
| Bank-gate enables | setup slack >= 100 ps | 107.8 ps at worst, 40 enables (hold 103.9 ps) | r27, r30, enable slack |
| Change bounds | cells added <= 40, removed <= 40, moved 0, nets rerouted <= 120 | 0, 0, 0, 26 | r30, sign-off frozen and goals |
| Pins, pin order, outline, clock tree, placement | equal to 2.0's | unchanged | r30, sign-off frozen |
| Insertion and skew | within 2 ps of 2.0's | within 0.3 ps in every tree, mode and corner; 370.0 ps and 55.9 ps wide at SS | r27, r30, clock comparison |
| Power at the workload (TT) | <= 216.7 mW | 204.3 mW, estimate; register files 156.4 mW | r30, sign-off |
| Static IR drop | <= 2% per rail | 1.75% (12.3 mV), estimate | r30, sign-off |
| Table macro clocks | each bank clocked exactly when its word is selected | all 12 runs of the 2.1 list and the two 2.0 runs that it joins; the 2.0 RTL fails the joined run with 88 errors | r27, r30, table clock check |
| Equivalence | the 2.1 netlist equals a synthesis of the patched RTL | proved (sign-off equiv; own check in 61 s) | r27, r30 |
| Views | LEF and pin order identical to 2.0's; Liberty within 1% or 0.5 ps or listed | LEF and 260 pins identical; every Liberty value within the limits, none listed | r27, r30, view comparison |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 18 of 18; 99.5% lines, 99.4% branches; 29 of 30 and 17 of 20 | r30, sign-off |
| Throughput, latency | 1474.56 MS/s per band; <= 40 cycles, equal at both rates | 1474.56 MS/s; 37 wide, 37 narrow | r30, bench |
| DRC, LVS, routing | clean | 0 violations beyond the markers that stock blocks show | r30, sign-off |

For integration, 2.1 changes nothing at the pins: the abstract is byte for
byte 2.0's, the pin order is 2.0's, and every Liberty value of the eight
timing models lies within 1% or 0.5 ps of 2.0's, so the top keeps the 2.0
abstract and models. Function, register map and the rules for the reset
pins and clocks are those of 2.0.

The main line after 2.0 also closes its verification items. The bench takes
its event windows from its models' edge count, so all 1,464 runs at seeds 0
to 60 pass in the simulator and in Verilator (`make bench-seeds`, run r26).
The reference model raises the update acknowledge when the update
completes, also for a rate switch. A formal proof of the clock-switch
controller with both muxes passes in 111 s and fails on the fault
`clock_switch_no_wait` (`make clock-switch-proof`, run r28; specification,
section Proof of the clock switch). In it control survivor 90 fails the
overlap and whole-pulse properties and so is a caught fault, while the
planted clock-switch fault of 1.1 and survivor 97 are proved equal to the
design by miters from the states their arguments need; the 1.1 fault acts
only inside the controller's reset. The fifth review's cases are in the
design review, cases 35 to 38.

The main line after the release adds a bench sequence and a fault (run r31,
below) and nothing else. From a fresh clone of it (commit aaaf113), `make
signoff SIGNOFF_FLAGS=--release` again ended `SIGNOFF PASS` on both
configurations (2.0: 19 of 19 faults; 2.1: 5 of 5), with every own check
passing and the layouts and abstract identical to those of run r30 (run
r32).

What is open for 2.1: the register-file paths, the power and the IR drop rest
on the macros' typical-only views and are estimates, and the margins of 2.0
stand (3.5 ps of setup above the goal, 4.1 ps of skew, 6.6 ps of insertion).
In the release's bench an early update acknowledge is seen only by the
sequence `switch_at_drain`, because every other compared switch starts and
ends between the same two `clk_cfg` edges (run r26). The main line after
the release adds the narrow run's sequence `ack_at_drain`, which places
rate switches before a `clk_cfg` edge without a core reset, and the fault
`update_ack_early_plain` (the early acknowledge with `switch_at_drain` left
out of the list) fails it (run r31). An acknowledge raised a little later,
ahead of the core's synchronizer, is still caught at only 7 of 61 seeds,
because the models accept a switch one edge shorter than measured. Control
survivor 109 of the 2.1 draw (the settings block's switching flag never
set) acknowledges in the same cycle as the design, not early as run r29
said. It repeats the datapath flush during a switch and raises no
acknowledge after a register-port reset in a switch, and no test or proof
covers it (run r31). The clock-switch proof
leaves out metastability and delays, and it needs `clk_cfg` well below the
sources for the reset's end state (a ratio of about 2.5 in its model; the
specified periods give about 20). No compared sequence writes the 2.0 delays
run's stimulus in 2.1, whose list joins it with `gaps`.

## Release 2.0

Release 2.0 is commit 73efd7a, the next base layout of the block. It has the
function, latency, registers, outline, pins and pin order of release 1.1,
whose changes are now part of the sources, and gates the clocks of the table
macros: a read gate on each of the 40 gain macros and a write gate on each of
the 41 table macros (specification, section Release 2.0). The layout is new,
with the die, rows, pins and macro places of 1.1 set in the floorplan.
`scan_en` is now timed for setup and hold in mode shift (design review,
case 30).

From a fresh clone of commit 73efd7a, `make signoff SIGNOFF_FLAGS=--release`
rebuilt the layout from synthesis and ended `SIGNOFF PASS` (30 checks
passed, four not applicable) under the release bars, with nothing open,
every own check passing and the views built and checked (run r21). The
clone's final DEF, netlist and abstract are identical to those of the whole
sign-off run r20, whose figures the table gives. The register files have a
typical-only timing view and no power model of their own, so figures on
paths through them, the power and the IR drop are estimates, as the sign-off
command notes. `signoff/pending` lists no open item. Every figure below is
from run r20 on the layout of commit 73efd7a, which run r21 rebuilt
identically.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, wide (SS, 5% OCV, 20 ps) | slack >= +25 ps (release 2.0) | +28.5 ps (TT +144.9, FF +203.4) | r20, sign-off |
| Setup, narrow (30 ps) | slack >= 0 | +224.1 ps at SS | r20, sign-off |
| Setup, shift (30 ps), `scan_en` free | slack >= 0 | +522.5 ps at SS | r20, sign-off |
| Hold, every mode (8 ps) | slack >= 6 ps, kept for the top | +10.8 ps at FF, +19.2 ps at TT, +33.4 ps at SS | r20, sign-off |
| Hold of `scan_en` in shift | slack >= 6 ps | +52.9 ps at FF, +81.3 ps at TT, +128.1 ps at SS | r20, sign-off |
| Power at the workload (TT) | <= 216.7 mW, the derived 206.4 mW plus 5% | 204.3 mW, estimate (1.1: 321.8 mW) | r20, sign-off |
| Register-file power at the workload | <= 164.3 mW | 156.4 mW, estimate (1.1: 272.3 mW) | r20, sign-off |
| Table macro clocks | each bank clocked exactly when its word is selected, each write clock exactly at its writes | all 41 table macros in all 12 bench runs; a gain macro's read clock runs in 21.9% of the workload's cycles on the average | r20, table clock check |
| Throughput | 1474.56 MS/s per band | 1.0 sample per cycle, 1474.56 MS/s | r20, bench workload |
| Latency west to east | <= 40 cycles, equal at both rates | 37 wide, 37 narrow | r20, bench |
| West input, east output delay | 40% in; 340 ps and 510 ps out | in the mode constraints, met | r20, sign-off sdc and slack |
| Port registers near the mean arrival | within 30 ps of the mean | the sign-off check of port registers passes (port skew 55.5 ps) | r20, sign-off clocks |
| Insertion delay | <= 380 ps | 370.0 ps wide, 373.4 ps narrow at SS | r20, clock report |
| Skew per domain, datapath with egress | <= 60 ps | 55.9 ps wide, 55.7 ps narrow at SS; 24.3 ps on `clk_cfg` | r20, clock report |
| Clock switching | no pulse < 339.084 ps, done in 8 `clk_nb` cycles; east valids low within 50 ns of both pins low | 339.1 ps, 5.9 ns; 38.9 ns; 0 hung overlaps | r20, clock-switching simulation |
| SLVT share | <= 35% | 17.6% of cells | r20, SLVT script |
| Outline, pins, pin order, macros | equal to 1.1's | 275.40 x 137.70 um; 262 pins, pin order and 44 macro places identical to 1.1's | r20, floorplan against 1.1 and view comparison |
| Floorplan | 2:1, keep-outs, pin sides, macro orientation, layers M2-M7 and M8-M9 | floorplan check passes (1,247 checks); starting utilization 62.12% | r20, floorplan check |
| Static IR drop | <= 2% per rail at 2.0 mW a macro | 1.75% (12.3 mV), estimate | r20, sign-off |
| Scan | 12 chains, full scan | 12 chains, shift simulation passes | r20, scan shift simulation |
| Clock gates | per tap and per band | 10 tap, 2 band, 40 read and 41 write gates | specification, section Release 2.0 |
| Cells | about 82,000 placed | 83,045 placed, 70,952 synthesized | r20, sign-off |
| Equivalence | final netlist equal to the RTL | proved (sign-off equiv; own check in 48 s) | r20 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 18 of 18 runs; 99.5% lines, 99.4% branches; 28 of 30 and 15 of 20 | r20, sign-off |
| DRC, LVS, routing | clean | 0 violations beyond the markers that stock blocks show | r20, sign-off |

For integration, 2.0 changes no pin, no pin order and not the outline: the
abstract has 1.1's size and every one of its pins, and only its obstructions
differ, so the top must take the 2.0 abstract. Every timing model moved,
since the layout and its clock trees are new. In wide mode at SS the west
inputs' setup constraints fell by about 45 ps and their hold constraints rose
by about the same, the east outputs' clock-to-output rose by about 25 ps, and
the register port's arcs moved by up to 144 ps on single bits. The list of
view changes (`doc/view_changes_2_0.txt`) gives the cause of each
interface's change, and the integration notes give the figures. The shift
models now carry setup and hold arcs for `scan_en`. The function, the
register map and every rule for the reset pins and clocks are those of 1.1.

Mutant survivors of 2.0 (run r20, with the power-only ones read by hand in
the RTL commit): all-draw 10 (the shaping table's write gate held open) and
23 and control 95 (a read gate's tap enable held at 1) change only when a
macro is clocked, which no port shows. The table clock check catches 10 and
95: it fails on a write gate held open (fault `write_gate_always_open`) and
on a bank-0 read gate that ignores its tap enable (fault
`read_gate_ignores_tap_enable`, the class of 95, caught in the workload and
enables runs). Mutant 23 holds the enable of tap B0's bank-1 gate, and no
reachable state shows it: a tap is disabled only by an update, which acts
with transmit off, at least 128 cycles after the level reached zero, and
clears the level, and the core reset clears it too, so a disabled tap's
registered bank is always 0. The check passed with that enable held on every
tap's bank-1 gate, as this predicts. Control 90, 94, 97 and 106 are the
survivors of 1.1 (90, 94, 96 and 105 there). Of these, 106 (tap B3's gate
held open) is caught by the table clock check too, since a disabled tap that
is clocked selects a bank that was not read (fault `tap_gate_always_open`,
workload and enables runs). Mutant 94 keeps tap A0's gate shut during a core
reset, which matters only if A0 is disabled across the reset; no bench run
does that (the joined run of run r25 disables other taps), and the table
clock check passed with it.

At the release the bench passed every run at its default seed, as sign-off
runs it, but failed 64 of 732 runs at seeds 0 to 60 (run r22): its event
windows were placed on a count of rising edges that a change of rate between
a rising and a falling edge put out of step with its models' own count. The
bench has since been corrected (run r26, section Release 2.1).

Before release 2.1 the main line after 2.0 added the seed runs, the flat top
check, the table clock check of run r25 and four faults, and changed no RTL,
constraint or flow script. From a fresh clone of commit 8f7c443, before the last of
those faults and that run, `make signoff` ended `SIGNOFF PASS` (30 checks passed, 15 of
15 faults) with every own check passing, on a layout identical to 2.0's
(run r24). The views, timed flat inside a test top, agree with the routed
netlist within 1.51 ps on every port bit's setup and hold slack in wide and
narrow mode at SS, TT and FF (`make flat-top`, run r23; integration notes,
section Flat timing in a top).

What was open for 2.0: the register-file paths, the power and the IR drop
rest on the macros' typical-only views and are estimates. The margins are
thin: 3.5 ps of setup above the +25 ps goal, 4.1 ps of skew and 6.6 ps of
insertion. If a core reset finds a tap disabled, the tap's gain register
takes words in the reset from banks that were not clocked, because the bank
gates, unlike the tap gate, are not open in a core reset (run r25). The words
are never used. Giving the bank gates the reset term on a new layout missed
the clock insertion and skew targets (384.6 and 388.0 ps, 61.2 and 77.8 ps),
so it was made as the ECO of release 2.1 instead.

## Release 1.1

Release 1.1 is commit 4557a6d. It mends the four faults of the review of
release 1.0 (design review, cases 26 to 29) as a functional ECO on the routed
1.0 layout, made by patches to a copy of the sources. Release 2.0 has merged
those patches into the sources and removed the ECO stage, so the main line
does not build 1.1. To rebuild it, check out its commit in a clone of its
own, link `build/` to an empty folder and run `make signoff` there, which
builds 1.0 and the 1.1 change and signs off both (run r18 gives the steps).
The sign-off command's lock now holds the limits alone, and `signoff lock`
in fresh clones at 2ff8665, 4557a6d and 73efd7a gives `LOCK PASS` at each
(0 of 1 locked files changed). No rebuild of 1.1 itself was run after the
merge, so whether it still ends `SIGNOFF PASS` there is not shown. Every
figure below is from run r18 on commit 4557a6d.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, wide (SS, 5% OCV, 20 ps) | slack >= 0 | +30.5 ps (TT +159.3, FF +204.5) | r18, sign-off |
| Setup, narrow (30 ps) | slack >= 0 | +243.8 ps at SS | r18, sign-off |
| Setup, shift (30 ps) | slack >= 0 | +525.0 ps at SS | r18, sign-off |
| Hold, every mode (8 ps) | slack >= 6 ps, kept for the top | +8.7 ps at FF, +19.4 ps at TT, +31.8 ps at SS | r18, sign-off |
| Throughput | 1474.56 MS/s per band | 1.0 sample per cycle, 1474.56 MS/s | r18, bench workload |
| Latency west to east | <= 40 cycles, equal at both rates | 37 wide, 37 narrow | r18, bench |
| West input, east output delay | 40% in; 340 ps and 510 ps out | in the mode constraints, met | r18, sign-off sdc and slack |
| Port registers near the mean arrival | within 30 ps of the mean | the sign-off check of port registers passes (port skew 50.1 ps) | r18, sign-off clocks |
| Insertion delay | <= 380 ps | 354.5 ps wide, 362.2 ps narrow at SS | r18, clock report |
| Skew per domain, datapath with egress | <= 60 ps | 41.9 ps wide, 42.2 ps narrow at SS | r18, clock report |
| Clock tree against 1.0 | insertion and skew within 2 ps | within 2.0 ps in every mode, corner and domain | r18, clock comparison |
| Clock switching | no pulse < 339.084 ps, done in 8 `clk_nb` cycles; east valids low within 50 ns of both pins low | 339.1 ps, 5.9 ns; east valids low within 38.9 ns; 0 hung overlaps | r18, clock-switching simulation |
| SLVT share | <= 35% | 32.4% of cells | r18, SLVT script |
| Outline, pins, pin order | unchanged from 1.0 | 0 changes; 275.40 x 137.70 um; floorplan check passes (1,247 checks) | r18, sign-off frozen, floorplan check |
| Change bounds | cells added <= 100, removed <= 60, moved 0, nets rerouted <= 300 | 8, 0, 0, 20; clock tree and placement of 1.0 unchanged | r18, sign-off frozen and goals |
| Equivalence | the 1.1 netlist equals a synthesis of the patched RTL | 12,398 of 12,398 registers proved | r18, sign-off equiv and the own equivalence check |
| Static IR drop | <= 2% per rail at 2.0 mW a macro | 1.75% (12.3 mV) | r18, sign-off |
| Power at the workload | estimate | 321.8 mW, 272.3 mW of it the sign-off estimate for the register files | r18, sign-off |
| Scan | 12 chains, full scan | 12 chains, shift simulation passes | r18, scan shift simulation |
| Cells | about 82,000 placed | 82,687 placed, 70,032 synthesized | r18, sign-off |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 18 of 18 runs; 99.5% lines, 99.4% branches; 30 of 30 and 15 of 20 | r18, sign-off |
| DRC, LVS, routing | clean | 0 violations beyond the markers that stock blocks show | r18, sign-off |
| Views | abstract and pin order as 1.0's; Liberty within 1% or 0.5 ps or listed | LEF and pin order identical; arcs within the limits but those listed | r18, view comparison |

For integration, 1.1 changes these interface rows (interface, sections
Register-port protocol, Requests that meet and Resets): transmit enable set
while an update is in flight keeps the core off until the update completes;
no request is taken while the register port restores its shadows after its
reset, so `cfg_ack` comes one `clk_cfg` cycle later there; requests at the
first and second `clk_cfg` edges after `rst_cfg_n` falls are stated; and while
both reset pins are low, `clk_wb` now runs the datapath and egress trees, the
east valids fall and `east_supply` is zero within 50 ns of the later pin
falling, so `clk_wb` and `clk_nb` must run while both pins are low. The
abstract and the pin order are identical to 1.0's. Every Liberty arc agrees
with 1.0's within 1% or 0.5 ps except those listed with their cause in
`eco/release_1_1/view_changes.txt` of that commit (the setup and hold of `cfg_req`, whose
hold constraint is 68.5 ps lower at SS, a few `cfg_wdata` bits by up to
1.6 ps, and the minimum period of `clk_wb` in narrow mode); the integration
notes give the details.

After the release, a bench sequence for a core reset just after a switch to
narrow starts (`switch_at_drain`) catches control mutant 104; the other four
survivors (90, 94, 96, 105) cannot change what a port shows when the block is
run as specified (run r18, section After the release).

What is open for 1.1: the register-file paths, the power and the IR drop are
estimates, as for 1.0. The reference model raises the update acknowledge at
the start of an update, also for a rate switch, so the bench does not catch an
early acknowledge by comparing outputs, only by the sequence above. The
planted clock-switch fault in which the wide half ignores the narrow enable
during its reset is not caught by any check (it differs only from states in
which both enables are already set), and the four-state simulation leaves the
wide enable unknown during the controller's reset. The equivalence check of
1.1 needs about 70 minutes under load, so the configuration sets patience 10.

## Release 1.0

Release 1.0 is commit 2ff8665. It rebuilds from that commit in the same way
as 1.1, with `make signoff` in a clone of its own, and its lock check
passes there (no rebuild of 1.0 was run after the merge either). From a fresh clone of it, `make signoff` ended
`SIGNOFF PASS` (30 checks passed, four not applicable) with every own check
passing and the views built and checked, and
`signoff run signoff/colfax_dpd.toml --release` then ended `SIGNOFF PASS`
with nothing open (run r15). The clone's final layout is identical to that
of run r14, whose figures the table gives. The register files have a
typical-only timing view and no power model of their own, so figures on
paths through them, the power and the IR drop are estimates, as the sign-off
command notes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, wide (SS, 5% OCV, 20 ps) | slack >= 0 | +30.5 ps (TT +159.3, FF +204.5) | r14, sign-off |
| Setup, narrow (30 ps) | slack >= 0 | +245.3 ps at SS | r14, sign-off |
| Setup, shift (30 ps) | slack >= 0 | +525.0 ps at SS | r14, sign-off |
| Hold, every mode (8 ps) | slack >= 6 ps, kept for the top | +8.7 ps at FF, +19.4 ps at TT, +31.8 ps at SS | r14, sign-off |
| Throughput | 1474.56 MS/s per band | 1.0 sample per cycle, 1474.56 MS/s | r14, bench workload |
| Latency west to east | <= 40 cycles, equal at both rates | 37 wide, 37 narrow | r14, bench |
| West input, east output delay | 40% in; 340 ps and 510 ps out | in the mode constraints, met | r14, sign-off sdc and slack |
| Port registers near the mean arrival | within 30 ps of the mean | the sign-off check of port registers passes (port skew 50.1 ps) | r14, sign-off clocks |
| Insertion delay | <= 380 ps | 354.4 ps wide, 362.2 ps narrow at SS | r14, clock report |
| Skew per domain, datapath with egress | <= 60 ps | 41.9 ps wide, 42.2 ps narrow at SS | r14, clock report |
| Clock switching | no pulse < 339.084 ps, done in 8 `clk_nb` cycles | 339.1 ps, 5.9 ns; reset overlaps and scan exits end out of reset | r14, clock-switching simulation |
| SLVT share | <= 35% | 32.4% of cells | r14, SLVT script |
| Outline | 2:1, 62% starting utilization; die 37,540 to 38,300 um2 | 275.40 x 137.70 um, 37,922.6 um2, 62.00% | r14, floorplan check and sign-off goals |
| Pins, macros, layers | each bus in index order, each interface one group; M2-M7 signal, M8-M9 power | floorplan check passes (1,247 checks), 9 pin groups | r14, floorplan check |
| Static IR drop | <= 2% per rail at 2.0 mW a macro | 1.71% (12.0 mV) | r14, sign-off |
| Power at the workload | estimate | 315.6 mW, 266.9 mW of it the sign-off estimate for the register files | r14, sign-off |
| Scan | 12 chains, full scan | 12 chains of 1,032 flip-flops, shift simulation passes | r14, scan shift simulation |
| Clock gates | per tap and per band | 10 tap and 2 band gates | doc/plan.rst |
| Cells | about 82,000 placed | 82,679 placed, 70,638 synthesized | r14, sign-off |
| Macros | 36 at the planned four taps | 44 at `TAPS` = 5, set from the first synthesis (r01) | r14, sign-off |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | 18 of 18 runs; 99.5% lines, 99.4% branches; 30 of 30 and 14 of 20 | r15, sign-off |
| DRC, LVS, routing | clean | 0 violations beyond the markers that stock blocks show | r14, sign-off |

The locked limits' `cells` setting (164,000) is a ceiling, not a planned
count: the sign-off command's size check holds the synthesized netlist to at
most 1.5 times it. The requirements' figure of about 82,000 cells is the
project's own target, and the table reports it from the run.

The exit criteria of the requirements are shown by these runs. All three
modes close on one routed layout with every target met: sign-off runs r14
and r15, whose timing covers wide, narrow and shift at SS, TT and FF. The
clock-switching simulation passes in the same runs' own checks. The measured
west-to-east latency is 37 cycles at both rates, within 40: the bench in runs
r14 and r15 (figures `bench_latency_wide_cycles` and
`bench_latency_narrow_cycles`).

What is open: the register-file paths, the power and the IR drop rest on the
macros' typical-only views and are estimates. Control mutants stand at 70%,
the bar itself: five survivors change nothing that a port shows and one is
equivalent (run r14). The review of release 1.0 (design review, section
Review of release 1.0) read the released control against the requirements,
the specification and the interface: register port, settings crossing,
transmit and update, resets and the switch controller. It therefore covers
the control part of the architecture changes after the first two reviews
(the rate carried by the update) and of the third review's fixes. It did not
read the datapath arithmetic (latency 32 + `TAPS`, the five taps, the gain
and supply paths), the layout or the constraints, which have had no review
beyond the sign-off checks. The views have not been timed flat inside a top.

The RTL was frozen at commit d626c0c. It changed after the freeze only for
the six cases of the third review (doc/design_review.rst, cases 20 to 25),
each named in its commit.

## Building and testing

Everything builds from this checkout with the installed tools. `tools/`
names the synthesis, place-and-route, simulation and equivalence programs,
gives their versions, and says which one runs each step. The project also
needs the sign-off command `signoff` and the open tools that it runs,
Verilator, OpenROAD and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutant checks, the flow at full size to the final GDS, the early sign-off run on the placed layout, the floorplan checks (against the targets and against 1.1), the flow gate and the equivalence check; then the 2.1 change through detailed routing, its equivalence, and the 2.1 configuration's lock, design and bench checks |
| `make bench` | every bench run in Verilator and in the simulator |
| `make bench-seeds` | every bench run at seeds 0 to 60 in the simulator and in Verilator (1,464 runs, one of the own checks) |
| `make place`, `make final` | the flow to placement, or to the final GDS; a stage is redone only when its inputs' content changes |
| `make signoff` | the 2.0 hand-off views, the whole sign-off command on the 2.0 layout, its own checks, the views' checks, flat top and clock tables; then the 2.1 change, its views, the whole sign-off command on it, its own checks and the comparison of its views with 2.0's; it passes only if both runs end `SIGNOFF PASS` and every part exits 0 |
| `make eco21`, `make eco21-own-checks`, `make eco21-views`, `make eco21-compare-views` | the 2.1 change on the routed 2.0 layout, its own checks (among them the clock comparison with 2.0 and the bank-gate enable slack), its views and their comparison with 2.0's |
| `make clock-switch-proof` | the formal proof of the clock-switch controller and its two muxes at RTL, and the miters of its fault classes |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, a Liberty model of wide and narrow mode at SS, TT and FF and of shift mode at SS and FF, netlist, SPEF, mode SDCs, pin order) and their checks against the layout's own timing |
| `make flat-top` | the wide and narrow models at SS, TT and FF timed inside a test top against the routed netlist timed flat in it; every port bit's setup and hold slack must agree within 3 ps |
| `make compare-views RELEASED_VIEW_DIR=DIR` | the views against those of release 1.1, built from its commit: abstract size and pins, pin order, and every Liberty value that moved, each with its cause |
| `make clock-latency`, `make doc-tables` | tables of the clock latency of every tree per mode and corner and of the scan chains, and their copies in `doc/tables/` for the integration notes |
| `make doc-images` | copies the layout pictures from the build into `doc/images/` |
| `make clock-switch`, `make xcheck`, `make table-clocks`, `make scan-sim`, `make check-clocks`, `make check-slvt`, `make check-floorplan`, `make check-release-floorplan`, `make equiv` | the project's own checks of what the sign-off command does not measure |

Only `SIGNOFF PASS` from `make signoff` signs the block off. A flat single
level has no hierarchy, so no flat-timing script across levels is needed.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: arithmetic, latency, clocks, resets, floorplan and budgets |
| `doc/interface.rst` | ports, register-port protocol, register map and requests that meet |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/integration.rst` | views, pins, supplies, clock latencies and port budgets for the chip team |
| `runs/` | the table of runs and a record of each run that decided something |
