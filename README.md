# Colfax-DPD

Colfax-DPD is the dual-band envelope-tracking predistortion actuator of one
transmit chain, hardened as one ASAP7 block, `colfax_dpd`. Two complex sample
streams enter on the west edge. The block computes a supply level from the sum
of both band magnitudes, sends it east as a 12-bit supply-modulator drive, and
multiplies each band's samples, tap by tap, by gains looked up from that level
and from the band's own magnitude. It runs at 1474.56 MHz in wide mode and
983.04 MHz in narrow mode (SS, 0.63 V, 100 C), with five memory taps per band,
about 90,000 placed cells and 44 register-file macros, in a 275.4 x 137.7 um
outline. Each gain macro's read clock and each table macro's write clock has
its own clock gate, so a macro is clocked only when it is read or written.

![Final layout of release 3.0](doc/images/colfax_dpd_final.png)

## Release 3.0

Release 3.0 is a new base layout of the block with a clock distribution
designed from the floorplan and built by script (specification, section Clock
distribution): a top tree from each scan mux through matched branches to one
driver in each of six regions, one gate per region for each band, every leaf
tree below exactly one gate-level cell placed at the centre of its sinks, a
trim of the leaf trees to one common latency below the region drivers, and
designed stages that let the table and delay-line clocks lead their address
registers by about 15 ps. Function, registers, latency, die, rows, pins, pin
order and macro places are those of release 2.1, whose change to the bank
read gates the sources now hold, and the abstract keeps 2.1's size and every
pin.

The layout meets every goal of release 3.0 and every target of the
specification (run r36). From a fresh clone, `make signoff
SIGNOFF_FLAGS=--release` gives `SIGNOFF PASS` from the sign-off command under
the release bars, with nothing open in `signoff/pending`, and every own check
and the views' checks pass (run r37).

The first 3.0 layout (run r34) missed the insertion goal at 368.0 ps; run r36
gives the causes and the changes of the clock stage that brought it to
353.8 ps.

A picture of the clock trees over the floorplan, made by `make clock-picture`
from the final DEF, stands beside the layout picture in `doc/images/`.

| Target | 3.0 goal | 2.1 figure (run) | 3.0 figure | Run, commit |
|---|---|---|---|---|
| Insertion, either clock pin to any sink, SS | <= 360 ps (target 380) | 370.0 ps wide, 373.4 narrow (r30) | 353.8 ps wide, 352.8 narrow | r36, 6e7600a |
| Skew, datapath with egress, SS | <= 45 ps (target 60) | 55.9 ps wide, 55.7 narrow (r30) | 40.4 ps wide and narrow | r36, 6e7600a |
| Skew, `clk_cfg`, SS | <= 45 ps | 24.3 ps (r30) | 18.4 ps | r36, 6e7600a |
| Clock slew at every pin of every tree, every mode at SS, TT, FF | <= 116 ps | 116.4 ps at SS (measured in this release's check) | 80.3 ps at SS, 76.9 TT, 76.3 FF | r36, 6e7600a |
| Setup, wide at SS, 5% OCV, 20 ps uncertainty | >= +30 ps | +28.5 ps (r30) | +45.4 ps (TT +188.1, FF +231.2); narrow +193.2, shift +510.5 at SS | r36, 6e7600a |
| Hold, every mode at SS, TT, FF | >= 6 ps | +10.8 ps at FF (r30) | +10.6 ps at FF, +20.0 at TT, +24.4 at SS | r36, 6e7600a |
| Power at the workload, TT (estimate) | <= 216.7 mW | 204.3 mW (r30) | 205.6 mW | r36, 6e7600a |
| SLVT share | <= 35% | 17.6% (r30) | 22.3% | r36, 6e7600a |
| Static IR drop per rail (estimate) | <= 2% | 1.75% (r30) | 1.75% (12.3 mV) | r36, 6e7600a |
| Throughput and latency | 1474.56 MS/s a band, 37 cycles at both rates | met (r30) | 1474.6 MS/s, 37 wide and narrow | r36, 6e7600a |
| Outline, pins, pin order, macro places | equal to 2.1's | 275.40 x 137.70 um | equal (floorplan check against 1.1's committed view, 262 pins; abstract and 260 pins identical to 2.1's views) | r36, 6e7600a |
| Bench, coverage, mutants, faults | every run passes, bars of the limits | 18 of 18 (r30) | 18 of 18; coverage and mutants pass; faults 23 of 23 | r36, 6e7600a |
| Equivalence, final netlist equal to the RTL | proved | proved (r30) | proved, with the ten band gate copies folded into their gates | r36, 6e7600a |
| Bank-gate enable setup slack | >= 100 ps | 107.8 ps (r32) | 141.6 ps | r36, 6e7600a |
| DRC, LVS, routing | clean | clean (r30) | clean, 0 router violations | r36, 6e7600a |
| Second netlist (sources without the 2.1 change), same flow | clock goals | -- | 353.1 ps, skew 41.3 ps (narrow 352.1, 41.3) | r36, 6e7600a |

Run r36 is the 3.0 layout and its sign-off, and run r37 the release run from
a fresh clone of commit a990539, whose layout and abstract are byte-identical
to r36's. Runs r33 to r35 are the first distributions and the first 3.0
layout. Releases 1.0 to 2.1 are in
`doc/release_notes.rst`; 2.0 and 2.1 rebuild from commit 2dca7c9.

## Building and checking

Everything builds from this checkout with the installed tools. The programs
that run synthesis, place and route, simulation and equivalence, their
versions and the step that each one runs are listed in `tools/README.rst`.
The project also needs the sign-off command `signoff` and the open tools that
it runs, Verilator, OpenROAD and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutant checks, the early sign-off run on the placed layout and the clock-switch proof, beside the flow at full size to the final GDS, the floorplan checks (against the targets and against 1.1's committed view), the flow gate (placement, supplies, unrouted nets, the router violations left by the last detailed route of the layout that reaches the final stage, and setup and hold in all three modes on extracted wires, each failing unless `signoff/pending` lists it) and the equivalence check |
| `make bench` | every bench run in Verilator and in the simulator |
| `make bench-seeds` | every bench run at seeds 0 to 60 in the simulator and in Verilator (1,464 runs, one of the own checks) |
| `make place`, `make final` | the flow to placement, or to the final GDS; a stage is redone only when its inputs' content changes |
| `make signoff` | the hand-off views, the whole sign-off command on the layout, its own checks, the views' checks, flat top and clock tables; it passes only if the run ends `SIGNOFF PASS` and every part exits 0 |
| `make check-clocks`, `make check-clock-goals` | the clock report per tree, region, gate class and gate in wide, narrow and shift, held to the targets of every release (380 ps, 60 ps) or to the 3.0 goals (360 ps, 45 ps) |
| `make check-clock-slew` | the slew at every pin of every clock tree in each mode at SS, TT and FF against the constraints' clock-path limit |
| `make robustness` | the same flow, unchanged, on a copy of the sources with the 2.1 change taken out, and its clock report |
| `make clock-switch-proof` | the formal proof of the clock-switch controller and its two muxes at RTL, and the miters of its fault classes |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, a Liberty model of wide and narrow mode at SS, TT and FF and of shift mode at SS and FF, netlist, SPEF, mode SDCs, pin order) and their checks against the layout's own timing |
| `make flat-top` | the wide and narrow models at SS, TT and FF timed inside a test top against the routed netlist timed flat in it; every port bit's setup and hold slack must agree within 3 ps |
| `make compare-views RELEASED_VIEW_DIR=DIR` | the views against those of release 2.1, built from its commit: abstract size and pins, pin order, and every Liberty value that moved, each with its cause (`doc/view_changes_3_0.txt`) |
| `make clock-latency`, `make doc-tables` | tables of the clock latency of every tree per mode and corner and of the scan chains, and their copies in `doc/tables/` for the integration notes |
| `make clock-picture`, `make doc-images` | the picture of the clock trees over the floorplan, and the copies of the layout pictures in `doc/images/` |
| `make clock-switch`, `make xcheck`, `make table-clocks`, `make update-handshake`, `make enable-slack`, `make scan-sim`, `make check-slvt`, `make check-floorplan`, `make check-release-floorplan`, `make equiv` | the project's other own checks of what the sign-off command does not measure |

A release is signed off with `make signoff SIGNOFF_FLAGS=--release`, which
holds the run to the release bars, under which nothing may be open. Only
`SIGNOFF PASS` from `signoff` signs the block off. A flat single level has no
hierarchy, so no flat-timing script across levels is needed. The equivalence
check folds each band gate copy of the clock stage into its gate before the
proof, after a check that the copy is the gate's cell on the same enable,
test enable and clock root (`tools/README.rst` gives why).

## Open items

The clock stage trims the leaf trees by whole steps of a BUFx2 (18 ps)
measured on placement estimates, and the tree builder's tap leaf trees spread
over some 20 ps, so the datapath tree spans 313 to 354 ps at SS (run r36);
the goals leave 6 ps of insertion and 4.6 ps of skew. The read-clock leads of
the gain macros land at 9.1 to 18.3 ps by bank on the routed layout (12.6 to
15.7 ps by tap) against the 15 ps of the specification, and those of the
delay lines at 7.7 to 16.9 ps on the clock stage's estimates. The top tree
and the gate level take up to 11 and 12 ps more than their budgets, which the
leaf trees make up.

The equivalence of the ten band gate copies rests on the project's fold
before the proof, a structural check of cell, enable, test enable and clock
root, since the equivalence checker found no partner for a copied gate's
latch. The clock slew limit is one value, taken at SS, so the checks at TT
and FF leave some 30 ps of room.

The register files have a typical-only timing view and no power model of
their own, so the register-file paths, the power and the IR drop are
estimates, as the sign-off command notes.

An early update acknowledge is seen only by the sequence `switch_at_drain`,
with a core reset, and by the narrow run's `ack_at_drain`, which places rate
switches before a `clk_cfg` edge without one, because every other compared
switch starts and ends between the same two `clk_cfg` edges (runs r26 and
r31). An acknowledge raised a little later, ahead of the core's synchronizer,
is still caught at only 7 of 61 seeds, because the models accept a switch one
edge shorter than measured. No compared sequence writes the stimulus of the
2.0 `delays` run, because the bench list joins it with `gaps`.

A write that sets `TX_ENABLE` and `UPDATE` together raises the enable one
`clk_cfg` cycle after the request. Without that delay the two still reach the
core at one edge in a zero-delay simulation, so the bench of the sign-off
command passes the RTL of 91e8ae4, which lacks it. Only `make
update-handshake` sees the order, with the request's synchronizer made to
resolve one edge late. A core reset whose pin falls just after the port has
lowered its request can still act after the acknowledge has fallen, which
leaves the core unconfigured while `UPDATE` reads 0, and the bench accepts
either outcome there.

Control survivor 109 of the 2.1 draw (the settings block's switching flag
never set) acknowledges in the same cycle as the design. It repeats the
datapath flush during a switch and raises no acknowledge after a
register-port reset in a switch, and no test or proof covers it (run r31).
Survivor 10 of the same draw, the shaping table's write-gate enable stuck at
1, changes no function but the table's write clock, so the bench cannot see
it; the own table clock check fails on it in every run, with write edges
without a table write (`tests/cases/shaping_write_gate_always_on.patch`, run
r36). The sign-off command's mutant check counts it as a survivor all the
same, since it runs the bench alone.

The clock-switch proof leaves out metastability and delays, and it needs
`clk_cfg` well below the sources for the reset's end state (a ratio of about
2.5 in its model, where the specified periods give about 20). The four-state
simulation leaves the wide enable unknown during the controller's reset.

The review of release 1.0 did not read the datapath arithmetic (latency
32 + `TAPS`, the five taps, the gain and supply paths), the layout or the
constraints. Of these only the constraints have been reviewed since (design
review, section Fourth review), so the arithmetic and the layout have had no
review beyond the sign-off checks.

## Documents

Releases 1.0 to 2.1, with their commits, figures, changes for integration
and the way to rebuild each, are in `doc/release_notes.rst`. The runs and
their records are listed in `runs/README.rst`.

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: arithmetic, latency, clocks, resets, floorplan and budgets |
| `doc/interface.rst` | ports, register-port protocol, register map and requests that meet |
| `doc/integration.rst` | views, pins, supplies, clock latencies and port budgets for the chip team |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/release_notes.rst` | releases 1.0 to 2.1 |
| `doc/view_changes_3_0.txt` | the causes of the timing models' changes against 2.1 |
| `runs/README.rst` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the programs, their versions and the step that each one runs |
