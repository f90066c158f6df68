r15: release 1.0 from a fresh clone
===================================

Release 1.0 is the commit tagged ``v1.0`` (2ff8665). The repository was cloned
afresh at that tag, with ``build/`` linked to an empty folder, and two runs
were made there one after the other: ``make signoff``, which builds the flow
from synthesis to the final GDS, runs the whole sign-off command, the
project's own checks and the views with their checks, and then
``signoff run signoff/colfax_dpd.toml --release``, which allows nothing open.
The final DEF and netlist of the clone are identical, byte for byte, to those
of run r14, so the figures of r14 stand for the release.

``make signoff`` took 65 minutes at eight jobs: 13 for the flow, 40 for the
sign-off command, and the rest for the own checks and the views. Its
sign-off verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 63 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 75 s
    PASS  structure    7 of 7 items passed, 106 s
    PASS  placement    4 of 4 items passed, 115 s
    PASS  bench        18 of 18 items passed, 186 s
    PASS  grid         7 of 7 items passed, 497 s
    PASS  crossings    10 of 10 items passed, 538 s
    PASS  equiv        6 of 6 items passed, 584 s
    PASS  coverage     3 of 3 items passed, 586 s
    PASS  macros       11 of 11 items passed, 706 s
    PASS  parasitics   3 of 3 items passed, 714 s
    PASS  electrical   19 of 19 items passed, 715 s
    PASS  slack        54 of 54 items passed, 726 s
    PASS  lvs          7 of 7 items passed, 730 s
    PASS  corners      14 of 14 items passed, 730 s
    PASS  routing      6 of 6 items passed, 1547 s
    PASS  power        6 of 6 items passed, 1570 s
    PASS  gatesim      24 of 24 items passed, 1872 s
    PASS  rtl          7 of 7 items passed, 1930 s
    PASS  drc          3 of 3 items passed, 2052 s
    PASS  ir           2 of 2 items passed, 2062 s
    PASS  mutants      2 of 2 items passed, 2134 s
    PASS  exceptions   3 of 3 items passed, 2376 s
    PASS  clocks       21 of 21 items passed, 2377 s
    PASS  constrained  26 of 26 items passed, 2377 s
    PASS  sdc          32 of 32 items passed, 2378 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       8 of 8 items passed, 224 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS colfax_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own checks in the same run::

    check_floorplan: PASS, 1247 checks passed, 0 failed, starting utilization 62.00%, 44 macros, 12384 scan flip-flops
    clock_report: PASS wide, insertion at most 380 ps, skew at most 60 ps
    clock_report: PASS narrow, insertion at most 380 ps, skew at most 60 ps
    slvt_share: PASS SLVT share 32.4% is at most 35%
    scan shift simulation: PASS
    clock-switching simulation: PASS
    four-state reset simulation: PASS
    equivalence: pass in 33 s, colfax_dpd.v against the RTL
    flow gate: PASS
    check_views: PASS

The release run, ``signoff run signoff/colfax_dpd.toml --release``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 59 s
    PASS  placement    4 of 4 items passed, 78 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  bench        18 of 18 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  crossings    10 of 10 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 353 s
    PASS  grid         7 of 7 items passed, 411 s
    PASS  lvs          7 of 7 items passed, 585 s
    PASS  parasitics   3 of 3 items passed, 764 s
    PASS  electrical   19 of 19 items passed, 765 s
    PASS  slack        54 of 54 items passed, 773 s
    PASS  corners      14 of 14 items passed, 775 s
    PASS  power        6 of 6 items passed, 1239 s
    PASS  rtl          7 of 7 items passed, 1429 s
    PASS  routing      6 of 6 items passed, 1541 s
    PASS  macros       11 of 11 items passed, 1578 s
    PASS  ir           2 of 2 items passed, 1676 s
    PASS  exceptions   3 of 3 items passed, 1772 s
    PASS  constrained  26 of 26 items passed, 1772 s
    PASS  gatesim      24 of 24 items passed, 1773 s
    PASS  clocks       21 of 21 items passed, 1773 s
    PASS  sdc          32 of 32 items passed, 1773 s
    PASS  drc          3 of 3 items passed, 1923 s
    PASS  mutants      2 of 2 items passed, 1978 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       8 of 8 items passed, 183 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS colfax_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It took 34 minutes and its report marks it as a release run. Both runs ended
``SIGNOFF PASS`` with nothing open.

Figures that moved from the last release-grade run, r09, to release 1.0
(sign-off figures; r14 and r15 agree on every one):

==============================  ==========  ==========
Figure                          r09         1.0
==============================  ==========  ==========
setup WNS, wide, SS (ps)        +22.3       +30.5
setup WNS, narrow, SS (ps)      +217.3      +245.3
setup WNS, shift, SS (ps)       +495.6      +525.0
hold WNS, every mode, FF (ps)   +1.6        +8.7
hold WNS, every mode, SS (ps)   +28.2       +31.8
placed cells                    80,234      82,679
synthesized cells               70,135      70,638
routed wire length (um)         415,596     431,967
SLVT share                      12.2%       32.4%
insertion, narrow, SS (ps)      338.9       362.2
static IR drop                  1.73%       1.71%
power at the workload (mW)      316.2       315.6
general mutants caught          30 of 30    30 of 30
control mutants caught          16 of 20    14 of 20
pin groups                      96          9
==============================  ==========  ==========

The control draw changed with the RTL of the third review, so its survivors
are not those of r09; run r14 gives each survivor with its reason. The
general mutant that survived r14 is caught from this release on by the
``reset_cfg`` run's check of ``RATE`` after a port reset.

The exit criteria of the requirements, each shown by a run of this record:
all three modes closed on one routed layout with every target met (the
sign-off command's slack, clocks, electrical and goals checks, and the
project's clock report and floorplan check); the clock-switching simulation
passing (own checks); and the measured west-to-east latency identical at
both rates and within 40 cycles (bench figures ``bench_latency_wide_cycles``
and ``bench_latency_narrow_cycles``, 37 each, held by the sign-off goals).

View check on bad inputs
------------------------

When the per-mode models and their check were written, ``make check-views``
was run by hand on two bad inputs, on the views of the r09 layout: a copy of
the wide SS model given as the wide FF one, and the same copy given as the
narrow SS one. Both failed, among others with these lines::

    FAIL wide_ff Liberty: library colfax_dpd_wide_ss cell colfax_dpd, expected library colfax_dpd_wide_ff cell colfax_dpd
    FAIL wide_ff Liberty: written at 0.63 V 100 C, the FF libraries are at 0.77 V 0 C
    FAIL wide_ff: minimum period of clk_wb 660.51 ps, layout 385.55 ps
    FAIL narrow_ss Liberty: 145 port bits have arcs from clk_wb, expected clk_nb only: east_a_data[0] east_a_data[10] east_a_data[11] east_a_data[12] and 141 more
    FAIL narrow_ss: minimum period of clk_nb 410.03 ps, layout 670.51 ps
    check_views: FAIL

No make target replays these two inputs, and they are not among the sign-off
command's planted faults.

Not checked: the views against flat timing of a top, and the register-file
paths, power and IR drop beyond the typical-only views that sign-off reads.
