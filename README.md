# Colfax-DPD

Colfax-DPD is the dual-band envelope-tracking predistortion actuator of one
transmit chain, hardened as one ASAP7 block, `colfax_dpd`. Two complex sample
streams enter on the west edge. The block computes a supply level from the sum
of both band magnitudes, sends it east as a 12-bit supply-modulator drive, and
multiplies each band's samples, tap by tap, by gains looked up from that level
and from the band's own magnitude. It runs at 1474.56 MHz in wide mode and
983.04 MHz in narrow mode (SS, 0.63 V, 100 C), with five memory taps per band,
about 82,000 placed cells and 44 register-file macros, in a 275.4 x 137.7 um
outline.

![Final layout](doc/images/colfax_dpd_final.png)

The final layout of commit e5dbb64 passed a whole run of the sign-off
command, `SIGNOFF PASS` (run r09), and the project's own checks. The table
gives each target with its measured figure and the run that gave it. The
register files have a typical-only timing view and no power model of their
own, so figures on paths through them, the power and the IR drop are
estimates, as the sign-off command notes. `signoff/pending` lists no open
item.

The locked limits' `cells` setting (164,000) is a ceiling, not a planned
count: the sign-off command's size check holds the synthesized netlist to at
most 1.5 times it. The requirements' figure of about 82,000 cells is the
project's own target, and the table reports it from the run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, wide (SS, 5% OCV, 20 ps) | slack >= 0 | +22.3 ps (TT +138.9, FF +200.9) | r09, sign-off |
| Setup, narrow (30 ps) | slack >= 0 | +217.3 ps at SS | r09, sign-off |
| Setup, shift (30 ps) | slack >= 0 | +495.6 ps at SS | r09, sign-off |
| Hold, every mode (8 ps) | slack >= 0 | +1.6 ps at FF, +28.2 ps at SS | r09, sign-off |
| Throughput | 1474.56 MS/s per band | 1.0 sample per cycle, 1474.56 MS/s | r09, bench workload |
| Latency west to east | <= 40 cycles, equal at both rates | 37 wide, 37 narrow | r09, bench |
| West input, east output delay | 40% in; 340 ps and 510 ps out | in the mode constraints, met | r09, sign-off sdc and slack |
| Port registers near the mean arrival | within 30 ps of the mean | 45.8 ps spread; the sign-off check of port registers passes | r09, sign-off clocks |
| Insertion delay | <= 380 ps | 346.7 ps at SS (datapath 341.3 ps) | r09, clock report |
| Skew per domain, datapath with egress | <= 60 ps | 44.2 ps wide, 43.9 ps narrow at SS | r09, clock report |
| Clock switching | no pulse < 339.084 ps, done in 8 `clk_nb` cycles | 339.1 ps, 5.9 ns | r04, clock-switching simulation |
| SLVT share | <= 35% | 12.2% of cells | r09, SLVT script |
| Outline | 2:1, 62% starting utilization | 275.40 x 137.70 um, 61.90% | r09, floorplan check |
| Pins, macros, layers | by edge and interface; M2-M7 signal, M8-M9 power | floorplan check passes (431 checks) | r09, floorplan check |
| Static IR drop | <= 2% per rail at 2.0 mW a macro | 1.73% (12.1 mV) | r09, sign-off |
| Scan | 12 chains, full scan | 12 chains of 1,029 or 1,030 flip-flops, shift simulation passes | r09, scan shift simulation |
| Clock gates | per tap and per band | 10 tap and 2 band gates | doc/plan.rst |
| Cells | about 82,000 placed | 80,234 placed, 70,135 synthesized | r09, sign-off |
| DRC, LVS, routing | clean | 0 violations beyond the markers that stock blocks show | r09, sign-off |

RTL freeze was declared at commit d626c0c, after the first whole sign-off
run found no fault in the RTL; the RTL has not changed since. A later change
needs a reason from a report, a review or a failing test.

## Building and testing

Everything builds from this checkout with the installed tools. `tools/`
names the synthesis, place-and-route, simulation and equivalence programs,
gives their versions, and says which one runs each step. The project also
needs the sign-off command `signoff` and the open tools that it runs,
Verilator, OpenROAD and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutant checks, the flow at full size to the final GDS, the early sign-off run on the placed layout, the floorplan check, the flow gate and the equivalence check |
| `make bench` | every bench run in Verilator and in the simulator |
| `make place`, `make final` | the flow to placement, or to the final GDS; a stage is redone only when its inputs' content changes |
| `make signoff` | the whole sign-off command on the final layout, then the project's own checks and the hand-off views with their checks |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, a Liberty model of wide and narrow mode at SS, TT and FF and of shift mode at SS and FF, netlist, SPEF, mode SDCs, pin order) and their checks against the layout's own timing |
| `make clock-latency` | tables of the clock latency of every tree per mode and corner, and of the scan chains, for the integration notes |
| `make clock-switch`, `make xcheck`, `make scan-sim`, `make check-clocks`, `make check-slvt`, `make check-floorplan`, `make equiv` | the project's own checks of what the sign-off command does not measure |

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
