# Colfax-DPD

Colfax-DPD is the dual-band envelope-tracking predistortion actuator of one
transmit chain, hardened as one ASAP7 block, `colfax_dpd`. Two complex sample
streams enter on the west edge. The block computes a supply level from the sum
of both band magnitudes, sends it east as a 12-bit supply-modulator drive, and
multiplies each band's samples, tap by tap, by gains looked up from that level
and from the band's own magnitude. It runs at 1474.56 MHz in wide mode and
983.04 MHz in narrow mode (SS, 0.63 V, 100 C), with five memory taps per band,
about 82,000 cells and 44 register-file macros.

![Placed layout](doc/images/colfax_dpd_placed.png)

The block is **not signed off**. The table below gives each target with the
figure measured so far and the run that gave it; open items are in
`signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, wide (SS, 5% OCV, 20 ps) | slack >= 0 | -13.0 ps placed, ideal clocks | r03, 517850c |
| Setup, narrow and shift | slack >= 0 | not yet timed after the tree | |
| Hold (SS and FF, 8 ps) | slack >= 0 | +14.7 ps placed, ideal clocks | r03, 517850c |
| Throughput | 1474.56 MS/s per band | 1.0 sample per cycle (1474.56 MS/s) | bench workload, d626c0c |
| Latency west to east | <= 40 cycles, equal at both rates | 37 wide, 37 narrow | bench, d626c0c |
| Clock switching | no pulse < 339.084 ps, done in 8 `clk_nb` cycles | 339.1 ps, 5.9 ns | r04, 2fea7c9 |
| Insertion delay | <= 380 ps | not yet measured at five taps | |
| Skew per domain | <= 60 ps | not yet measured at five taps | |
| SLVT share | <= 35% | 20.8% of cells after synthesis | r01, d626c0c |
| Outline | 2:1, 62% starting utilization | 275.40 x 137.70 um, 61.86% | r03, 517850c |
| Pins, macros, layers | by edge and interface, M2-M7 signal, M8-M9 power | floorplan check passes | r03, c777ac3 |
| Static IR drop | <= 2% per rail | not yet measured by sign-off | |
| Scan | 12 chains, full scan | 12 chains of 1,029 or 1,030, shift simulation passes | r04, c777ac3 |
| Cells | about 82,000 placed | 82,655 | r03, 517850c |

## Building and testing

Everything builds from this checkout with the installed tools; `tools/`
names the synthesis, place-and-route, simulation and equivalence programs and
their versions, and says which one runs each step. The project also needs the
sign-off command `signoff`, the open tools that it runs, Verilator and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks, the flow at full size, the early sign-off run and the floorplan check |
| `make bench` | every bench run in Verilator and in the simulator |
| `make place`, `make final` | the flow to placement, or to the final GDS; each stage is redone only when its inputs' content changes |
| `make signoff` | the whole sign-off command on the final layout, then the project's own checks |
| `make clock-switch`, `make xcheck`, `make scan-sim` | clock-switching, four-state reset and scan shift simulations |

Only `SIGNOFF PASS` from `make signoff` signs the block off.

## Documents

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the design review is `doc/design_review.rst`. The run
records are in `runs/`.
