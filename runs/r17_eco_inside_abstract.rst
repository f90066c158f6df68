r17: the 1.1 change routed inside the 1.0 abstract, and the whole sign-off of 1.1
================================================================================

Run r16 left two items open for release 1.1: the abstract written from the
1.1 layout was not identical to 1.0's, and the sign-off command's
equivalence check ended with 99 registers undecided. This record gives the
change to the ECO stage that keeps the abstract, the cause of the undecided
registers, and the sign-off runs on the new 1.1 layout (commits 389d9ef,
ae1e26e and f24fc37).

How the abstract follows the layout
-----------------------------------

The 1.0 abstract was written once more from the 1.0 final database with no
growth of shapes (``write_abstract_lef -bloat_factor 0``) and compared with
the released one layer by layer. Shapes that stand alone keep their exact
outline in the released abstract; shapes closer than the writer's growth are
merged over the gap between them. The obstructions are therefore the
block's shapes closed over small gaps: metal added inside them leaves them
as they are, metal added outside them or taken away at their edge changes
them.

Measured against the 1.0 abstract (area of each layer's obstructions that one
abstract covers and the other does not, um2):

================  =========================  =============================  =====================
Layout            1.1 only                   1.0 only                       LEF
================  =========================  =============================  =====================
r16               M2 0.918, M3 5.150,        LVTN/LVTP 0.102, M4 0.234      differs
                  M6 0.656, RVTN/RVTP 0.102
keepout           none                       M4 0.234                       one M4 rectangle
keepout and kept  none                       none                           identical
wiring
================  =========================  =============================  =====================

The new shapes of r16 were the wires of the rerouted nets near the register
port, outside the 1.0 obstructions, and two RVT gates where LVT fillers had
stood. The M4 piece that went away was the lowest wire of a dense M4 region:
net ``_012300_``, which only gained a load, had been routed anew with its
trunk 2.7 um higher.

The change to the ECO stage
---------------------------

* ``scripts/abstract_keepout.py`` makes a keepout from the 1.0 abstract: on
  each of M2 to M7, the outline less the obstructions and pins, each grown by
  a spacing. The change step adds it as routing obstructions whose design
  rule width is the layer's minimum width, before the incremental global
  route, and the final step removes it (11,383 rectangles each way).
* Each new gate takes the threshold voltage of the fillers that it replaces
  and must cover them exactly; two gates became LVT.
* A net of 1.0 that only gains loads keeps its wire through the incremental
  global route (seven nets), and detailed routing joins the new pins to it.

A first trial grew the keepout by the layers' minimum spacing (18, 24 and
32 nm). Detailed routing then found end-of-line and corner-spacing faults of
1.0 wires against the keepout, rerouted nets far from the change (west and
east port nets, register-file pins) and ended with 46 violations; the
extraction stopped on four shorts (``RCX-0577``). Grown by 36 nm on M2 and
M3, 48 nm on M4 and M5 and 64 nm on M6 and M7, which covers the end-of-line
keep-out (up to 48 nm) and the corner spacing (up to 48 nm) of the technology
rules, the route had 0 violations and touched only the 20 nets of the
change. Because the obstructions are closed shapes, the extra growth keeps
new wires inside them.

The change step now places the same eight gates at the same places as r16,
routes 20 nets with 0 router violations, and the whole ECO takes about six
minutes. The flow's own timing at the repair stage is as in r16 (wide SS
setup +26.5 ps, hold +32.5 ps SS and +10.0 ps FF in every mode; the sign-off
figures follow below). Two runs of ``make eco1`` gave the same final DEF.

Views
-----

``make eco1-views eco1-check-views eco1-compare-views`` on the new layout::

    LEF: identical (4528121 bytes)
    pins: identical (260 pins in the same order and places)
    Liberty: 8 models, 395632 table entries, 134958 index entries and 25582 attributes compared
    Liberty: 71524 values differ within 1% or 0.5 ps, 3826 beyond it by allowance, 0 beyond it without one
    compare_views: PASS
    check_views: PASS

The allowances (``eco/release_1_1/view_changes.txt``) follow the new routing:
``cfg_req`` (hold constraint 68.5 ps lower at SS, from the new gate),
``cfg_wdata[26]``, ``[27]`` and ``[29]`` (up to 1.6 ps, beside nets that the
change rerouted or extended), ``clk_wb``'s minimum period in narrow mode
(412.6 to 439.7 ps at SS), and one TT clock-to-output table of ``cfg_ack``
whose writer chose five load points where 1.0's has six, with values equal
within 0.01 ps at the shared points. ``cfg_wdata[7]`` of r16 no longer
differs, and its line went.

The undecided equivalence of r16
--------------------------------

The sign-off command keeps the miter that its prover could not finish. Its
own prover script, run on that miter from r16 with no time limit, ended
after 3,328 s (224 MB) with every output proved::

    abc : i/o =  15229/  12248  and =   13516  lev =   46
    abc : i/o =  15229/  12248  and =       0  lev =    0

In r16 the prover had run 30 minutes when the check stopped at patience 3.
The registers were not beyond the prover, only beyond its time, so the
``tool:`` item of r16 misread the cause. Each tap's partial products are
built anew by every synthesis of a changed RTL (in the 1.0 and 1.1 syntheses
each of the 40 partial-product groups has another cell count and mix of full
adders), and the check proves them in turn; tap ``b[0]`` was the one left
when time ran out. The configuration now has patience 10 and the open item
is removed.

``signoff run signoff/colfax_dpd_eco1.toml --only equiv`` on the new 1.1
layout at patience 10::

    PASS  equiv        6 of 6 items passed, 3419 s
          registers: 12398 of 12398 registers' next states proved equal to the synthesised netlist
          outputs 112 of 112, clocks and resets 12384 of 12384, macro inputs 6418 of 6418

Whole sign-off of the 1.1 configuration
---------------------------------------

``signoff run signoff/colfax_dpd_eco1.toml --record`` with every check but
``equiv`` (which ran on its own, above), on the 1.1 layout of commit ae1e26e,
eight jobs, 47 minutes beside other runs::

    PASS  lock         1 of 1      PASS  placement    4 of 4      PASS  lvs          7 of 7
    PASS  size         2 of 2      PASS  grid         7 of 7      PASS  power        6 of 6
    PASS  structure    7 of 7      PASS  macros      11 of 11     PASS  routing      6 of 6
    PASS  design      14 of 14     PASS  crossings   10 of 10     PASS  drc          3 of 3
    PASS  bench       18 of 18     PASS  frozen       5 of 5      PASS  ir           2 of 2
    PASS  coverage     3 of 3      PASS  parasitics   3 of 3      PASS  rtl          7 of 7
    PASS  mutants      2 of 2      PASS  electrical  19 of 19     PASS  exceptions   3 of 3
    PASS  gatesim     24 of 24     PASS  slack       54 of 54     PASS  clocks      21 of 21
    PASS  corners     14 of 14     PASS  constrained 26 of 26     PASS  sdc         32 of 32
    PASS  goals       12 of 12     PASS  faults       8 of 8
    N/A   antenna, rebuilt, levels; record: 18 figures were written to runs/signoff.csv
    SIGNOFF PARTIAL colfax_dpd_eco1 (not signed off): 29 passed; not run: equiv

Frozen layout: pins, pin order, outline, clock tree and placement 0
changes; ``cells_added`` 8, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 20, within the plan's bounds (100, 60,
0, 300).

============================  ===========  ===========
Figure                        1.0 (r14)    1.1 (r17)
============================  ===========  ===========
setup wide SS / TT / FF       +30.5 /      +30.5 /
                              +159.3 /     +159.3 /
                              +204.5 ps    +204.5 ps
setup narrow SS               +245.3 ps    +243.8 ps
setup shift SS                +525.0 ps    +525.0 ps
hold, every mode, SS/TT/FF    +31.8 /      +31.8 /
                              +19.4 /      +19.4 /
                              +8.7 ps      +8.7 ps
power at the workload (TT)    315.6 mW     321.8 mW
static drop VDD / VSS         1.71% /      1.75% /
                              --           1.41%
placed cells                  82,679       82,687
wire length                   431,967 um   432,039 um
bench latency wide / narrow   37 / 37      37 / 37
coverage lines / branches     99.5 /       99.5 /
                              99.4%        99.4%
mutants all / control         30 of 30 /   30 of 30 /
                              14 of 20     15 of 20
============================  ===========  ===========

The 1.0 power and drop figures are those of run r14; the 1.1 power includes
the sign-off command's register-file estimate (272.3 mW of 321.8). The
control mutants of the patched design are drawn anew; the survivors are 90,
94, 96, 104 and 105 (report in ``mutants/mutants.csv`` of the run).

Own checks on the 1.1 layout
----------------------------

``make eco1-own-checks`` on the new layout: floorplan check PASS (1,247
checks), clock report PASS in both modes and ``compare_clocks: PASS``
(insertion and skew within 2.0 ps of 1.0), SLVT share 32.4% (82,687 cells),
scan shift simulation PASS (12 chains, 1,288 cycles), clock-switching
simulation PASS (every seed: 0 hung, hold 32 cycles, shortest pulse
339.1 ps, slowest east clear 38.9 ns), four-state reset simulation PASS (0
unknown outputs, 0 register misses), the equivalence checker ``EQUIVALENT (exit 0)`` in
198 s, flow gate PASS.
