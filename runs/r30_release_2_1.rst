r30: release 2.1 from a fresh clone
===================================

Commit 2dca7c9 was cloned afresh beside the project's other checkouts, with
``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` was run there: it rebuilt the 2.0 layout from
synthesis, made its views, ran the whole sign-off command on it under the
release bars, its own checks, the views' checks, the flat top and the clock
tables, then made the 2.1 change, its views, the whole sign-off command on
2.1 under the release bars, its own checks and the comparison of its views
with 2.0's. The 2.1 layout and its synthesis were started by hand in the
same clone while the 2.0 sign-off ran, so that the two overlapped; ``make
signoff`` found them up to date.

The clone's 2.0 final DEF, final netlist and abstract are byte-identical to
those of a clone of release commit 73efd7a built with ``make final`` (and the
abstract's target), so the base is release 2.0's layout.

2.0
---

::

    PASS  equiv        6 of 6 items passed, 1446 s
    PASS  mutants      2 of 2 items passed, 2549 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       18 of 18 items passed, 562 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS colfax_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks, each of them passing::

    check_floorplan: PASS, 1247 checks passed, 0 failed, starting utilization 62.12%, 44 macros, 12384 scan flip-flops
    floorplan against 1.1: PASS, 262 pins, 44 macros, outline 275.400 x 137.700 um
    clock_report: PASS wide, insertion at most 380 ps, skew at most 60 ps, all 88 macro clock pins counted
    clock_report: PASS narrow, insertion at most 380 ps, skew at most 60 ps, all 88 macro clock pins counted
    slvt_share: PASS SLVT share 17.6% is at most 35%
    scan shift simulation: PASS
    clock-switching simulation: PASS
    clock-switch proof: PASS (14 proofs and miters as required, 223 s)
    four-state reset simulation: PASS
    table clocks: PASS
    bench seeds: PASS 1464 runs over seeds 0 to 60 (12 bench runs in the simulator and in Verilator)
    equivalence: pass in 48 s, colfax_dpd.v against the RTL
    flow gate: PASS
    check_views: PASS
    flat top: PASS

The faults group now holds 18 planted faults, among them
``update_ack_early`` (the bench's rates run) and ``clock_switch_no_wait_proof``
(the clock-switch proof). The 2.0 mutant survivors are those of run r20:
10, 23, 90, 94, 95, 97 and 106.

2.1
---

::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed, 1108 s
    PASS  drc          3 of 3 items passed, 2752 s
    PASS  mutants      2 of 2 items passed, 2819 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  faults       5 of 5 items passed, 226 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS colfax_dpd_eco21: 31 passed; not applicable: antenna, rebuilt, levels

Every figure equals that of run r29 (setup wide +28.5 ps at SS, hold +10.8 ps
at FF, 204.3 mW, drop 1.75%, 0 cells added, removed or moved, 26 nets
rerouted, mutants 29 of 30 and 17 of 20 with survivors 10, 90, 96 and 109).
The own checks and the views::

    check_floorplan: PASS, 1247 checks passed, 0 failed, starting utilization 62.12%, 44 macros, 12384 scan flip-flops
    clock_report: PASS wide, insertion at most 380 ps, skew at most 60 ps, all 88 macro clock pins counted
    clock_report: PASS narrow, insertion at most 380 ps, skew at most 60 ps, all 88 macro clock pins counted
    compare_clocks: PASS, insertion (min, mean, max) and skew within 2.0 ps
    slvt_share: PASS SLVT share 17.6% is at most 35%
    scan shift simulation: PASS
    clock-switching simulation: PASS
    four-state reset simulation: PASS
    table clocks: PASS
    equivalence: pass in 42 s, colfax_dpd.v against the RTL
    enable slack: PASS, 40 ends, worst setup slack 107.8 ps, floor 100 ps
    flow gate: PASS
    check_views: PASS
    LEF: identical (4404400 bytes)
    pins: identical (260 pins in the same order and places)
    Liberty: 11764 values differ within 1% or 0.5 ps, 0 beyond it by allowance, 0 beyond it without one
    compare_views: PASS
    sign-off: colfax_dpd and colfax_dpd_eco21 signed off, every own check passed

``make signoff`` took 146 minutes, with the 2.1 layout and views made beside
the 2.0 sign-off run. ``signoff/pending`` lists nothing, and ``git status``
in the clone was clean afterwards.

CI
--

``.ci/run`` on a fresh clone of the same commit, with an empty environment
and HOME, passed in 23 minutes while this run loaded the machine: the
function checks, the early run, the flow to the final GDS, the floorplan
checks, the flow gate, the equivalence check, the clock-switch proof
(136 s), the 2.1 change through detailed routing, its equivalence (48 s) and
the 2.1 configuration's lock, design and bench checks. That clone lay outside
the folder that holds the lock, so its lock check was not applicable; the
clone of this run lay beside it and its lock check passed in both runs.

Not run: a rebuild of releases 1.0, 1.1 or 2.0 from their own commits, and
``make compare-views`` of 2.0 against 1.1.
