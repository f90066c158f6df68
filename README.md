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

![Final layout of release 3.1](doc/images/colfax_dpd_final.png)

## Release 3.1

The clock distribution is designed from the floorplan and built by script
(specification, section Clock distribution): a top tree from each scan mux
through matched branches to one driver in each of six regions, one gate per
region for each band, every leaf tree below exactly one gate-level cell
placed at the centre of its sinks, a trim of the leaf trees to one common
latency below the region drivers, and designed stages that let the table and
delay-line clocks lead their address registers by about 15 ps.

Release 3.1 mends two faults of the update handshake of release 3.0. A core
reset that the core enters before its acknowledge of an update falls keeps
the update, which the core carries out after its reset. A write that
sets `TX_ENABLE` and `UPDATE` together runs the update first, whichever of
the core's synchronizers resolves first (interface, section Requests that
meet). The CI flow gate reads the router violations of the last detailed
route of the layout that reaches the final stage, and the slack of all three
modes on extracted wires. The layout is a new run of the 3.0 flow on the
mended sources. Its registers apart from the two new ones, latency, die,
rows, pins, pin order and macro places are those of 3.0, and the abstract
keeps 3.0's size and every pin.

The layout meets every target of the specification and every goal that
release 3.0 set (run r38). From a fresh clone, `make signoff
SIGNOFF_FLAGS=--release` gives `SIGNOFF PASS` from the sign-off command under
the release bars, with nothing open in `signoff/pending`, and every own check
and the views' checks pass (run r39).

A picture of the clock trees over the floorplan, made by `make clock-picture`
from the final DEF, stands beside the layout picture in `doc/images/`.

| Target | Goal | 3.0 figure (run r36) | 3.1 figure (run r38) |
|---|---|---|---|
| Insertion, either clock pin to any sink, SS | <= 360 ps (target 380) | 353.8 ps wide, 352.8 narrow | 351.8 ps wide, 350.6 narrow |
| Skew, datapath with egress, SS | <= 45 ps (target 60) | 40.4 ps wide and narrow | 44.7 ps wide and narrow |
| Skew, `clk_cfg`, SS | <= 45 ps | 18.4 ps | 23.2 ps |
| Clock slew at every pin of every tree, every mode at SS, TT, FF | <= 116 ps | 80.3 ps at SS, 76.9 TT, 76.3 FF | 82.9 ps at SS, 79.5 TT, 79.0 FF |
| Setup, wide at SS, 5% OCV, 20 ps uncertainty | >= +30 ps | +45.4 ps (TT +188.1, FF +231.2); narrow +193.2, shift +510.5 at SS | +47.0 ps (TT +163.8, FF +217.6); narrow +178.4, shift +511.9 at SS |
| Hold, every mode at SS, TT, FF | >= 6 ps | +10.6 ps at FF, +20.0 at TT, +24.4 at SS | +11.7 ps at FF, +20.9 at TT, +34.3 at SS |
| Power at the workload, TT (estimate) | <= 216.7 mW | 205.6 mW | 205.4 mW |
| SLVT share | <= 35% | 22.3% | 19.7% |
| Static IR drop per rail (estimate) | <= 2% | 1.75% (12.3 mV) | 1.75% (12.3 mV) |
| Throughput and latency | 1474.56 MS/s a band, 37 cycles at both rates | 1474.6 MS/s, 37 wide and narrow | 1474.6 MS/s, 37 wide and narrow |
| Outline, pins, pin order, macro places | equal to 3.0's | equal to 2.1's | equal (floorplan check against 1.1's committed view, 262 pins; abstract and 260 pins identical to 3.0's views) |
| Bench, coverage, mutants, faults | every run passes, bars of the limits | 18 of 18; coverage and mutants pass; faults 23 of 23 | 18 of 18 (12 runs); coverage 99.5% of lines, 99.4% of branches; mutants 29 of 30 and 18 of 20; faults 29 of 29 (r39) |
| Update handshake, own check | a core reset at every offset until the acknowledge falls, and one write of `TX_ENABLE` and `UPDATE` with either synchronizer late, at `TAPS` = 5 and 2 | fails (run r38) | passes, 36 runs in both simulators |
| Equivalence, final netlist equal to the RTL | proved | proved | proved, with the ten band gate copies folded into their gates |
| Bank-gate enable setup slack | >= 100 ps | 141.6 ps | 143.6 ps |
| DRC, LVS, routing | clean | clean, 0 router violations | clean, 0 router violations after the last detailed route |
| Second netlist (sources without the 2.1 change), same flow | clock goals | 353.1 ps, skew 41.3 ps | 350.8 ps, skew 40.4 ps (narrow 349.8, 40.4; r39) |

Run r38 is the 3.1 layout and its sign-off, and run r39 the release run from
a fresh clone of commit 7596b41, whose layout and abstract are byte-identical
to r38's. Releases 1.0 to 3.0 are in `doc/release_notes.rst`; 2.0 and
2.1 rebuild from commit 2dca7c9, and 3.0 from commit 91e8ae4.

## Building and checking

Everything builds from this checkout with the installed tools. The programs
that run synthesis, place and route, simulation and equivalence, their
versions and the step that each one runs are listed in `tools/README.rst`.
The project also needs the sign-off command `signoff` and the open tools that
it runs, Verilator, OpenROAD and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutant checks, the early sign-off run on the placed layout, the clock-switch proof and the update handshake check, beside the flow at full size to the final GDS, the floorplan checks (against the targets and against 1.1's committed view), the flow gate (placement, supplies, unrouted nets, the router violations left by the last detailed route of the layout that reaches the final stage, and setup and hold in all three modes on extracted wires, each failing unless `signoff/pending` lists it) and the equivalence check |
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
| `make compare-views RELEASED_VIEW_DIR=DIR` | the views against those of release 3.0, built from its commit: abstract size and pins, pin order, and every Liberty value that moved, each with its cause (`doc/view_changes_3_1.txt`) |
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
over some 20 ps, so the datapath tree spans 307.1 to 351.8 ps at SS (run r38);
the goals leave 8.2 ps of insertion and only 0.3 ps of skew. The earliest
sinks are those on the ungated datapath clock below the wide mux gate, and
the latest are tap A4's registers. The read-clock leads of the gain macros
come out 9.3 to 17.4 ps by bank on the clock stage's estimates against the
15 ps of the specification, and those of the delay lines 12.3 to 17.7 ps;
they were not measured on the routed layout of this release. The top tree
and the gate level take more than their budgets, which the leaf trees make
up.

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
resolve one edge late. The acknowledge is not seen at the pins, so that
check's core-reset sweep requires the update kept where a datapath edge
comes between the pin's fall and the port's lowering of its request,
requires it completed where the pin falls after the second datapath edge
that follows that (one `clk_cfg` period later with a rate change), and
accepts either outcome between, where the core's acknowledge falls. The
models accept a core that acts up to about 21 datapath edges after the write
and a reset that acts one to five edges after the pin, so the sweeps also
hold the design to bounds taken from the bench's own clock edges (the port
lowering its request 30 ns after the write, 40 ns with a rate change), which
the test does not observe. After a port pulse
inside a core reset the bench models the switch controller's reset only by
the return to the wide rate, not by its 32-cycle hold. The seventh review's
findings on stopped clocks, table rewrites, an `UPDATE` taken at a port
reset during a drain, late synchronizers in the resets and `RATE` during a
core reset are mended in the documents and have no test (design review,
section Seventh review).

Control survivor 109 of the 2.1 draw (the settings block's switching flag
never set) acknowledges in the same cycle as the design. It repeats the
datapath flush during a switch and raises no acknowledge after a
register-port reset in a switch, and no test or proof covers it (run r31).
Survivor 10 of the same draw, the shaping table's write-gate enable stuck at
1, changes no function but the table's write clock, so the bench cannot see
it; the own table clock check fails on it in every run, with write edges
without a table write (`tests/cases/shaping_write_gate_always_on.patch`, run
r36). The sign-off command's mutant check counts it as a survivor all the
same, since it runs the bench alone. In the draw of release 3.1 (run r38)
the survivors are 10 (all), which is this mutant, and 90 and 96 (control),
both in the clock-switch controller. The clock-switch proof fails on 90 and
finds 96 equal from every state in which both counts have the same steps
left (specification, section Proof of the clock switch).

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

Releases 1.0 to 3.0, with their commits, figures, changes for integration
and the way to rebuild each, are in `doc/release_notes.rst`. The runs and
their records are listed in `runs/README.rst`.

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: arithmetic, latency, clocks, resets, floorplan and budgets |
| `doc/interface.rst` | ports, register-port protocol, register map and requests that meet |
| `doc/integration.rst` | views, pins, supplies, clock latencies and port budgets for the chip team |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/release_notes.rst` | releases 1.0 to 3.0 |
| `doc/view_changes_3_1.txt` | the causes of the timing models' changes against 3.0 |
| `runs/README.rst` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the programs, their versions and the step that each one runs |
