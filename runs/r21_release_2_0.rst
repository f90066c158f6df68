r21: release 2.0 from a fresh clone
===================================

Release 2.0 is commit 73efd7a. The repository was cloned afresh at that
commit, with ``build/`` linked to an empty folder, and one run was made
there: ``make signoff SIGNOFF_FLAGS=--release``. It builds the flow from
synthesis to the final GDS, runs the whole sign-off command with the release
bars, under which nothing may be open, then the project's own checks and the
views with their checks and clock tables. The sign-off command's run inside
it is therefore the release run, and no second run was made.

``make signoff`` took 68 minutes at eight jobs: 14 for the flow, 44 for the
sign-off command and the rest for the own checks and the views. The clone's
final DEF, final netlist and abstract are identical, byte for byte, to those
of run r20, so the figures of r20 stand for the release, and the record check
compared this run's figures with those that r20 recorded. Its verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 123 s
    PASS  bench        18 of 18 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 433 s
    PASS  grid         7 of 7 items passed, 575 s
    PASS  crossings    12 of 12 items passed, 593 s
    PASS  electrical   19 of 19 items passed, 792 s
    PASS  slack        54 of 54 items passed, 800 s
    PASS  equiv        6 of 6 items passed, 1061 s
    PASS  power        6 of 6 items passed, 1217 s
    PASS  routing      6 of 6 items passed, 1427 s
    PASS  macros       11 of 11 items passed, 1559 s
    PASS  ir           2 of 2 items passed, 1562 s
    PASS  clocks       21 of 21 items passed, 1964 s
    PASS  drc          3 of 3 items passed, 2201 s
    PASS  mutants      2 of 2 items passed, 2235 s
    PASS  rtl          7 of 7 items passed, 2323 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       12 of 12 items passed, 322 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS colfax_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report marks the run as a release run with no check left out
(``release: true``, ``not_run`` empty). The own checks in the same run::

    check_floorplan: PASS, 1247 checks passed, 0 failed, starting utilization 62.12%, 44 macros, 12384 scan flip-flops
    floorplan against 1.1: PASS, 262 pins, 44 macros, outline 275.400 x 137.700 um
    clock_report: PASS wide, insertion at most 380 ps, skew at most 60 ps, all 88 macro clock pins counted
    clock_report: PASS narrow, insertion at most 380 ps, skew at most 60 ps, all 88 macro clock pins counted
    slvt_share: PASS SLVT share 17.6% is at most 35%
    scan shift simulation: PASS
    clock-switching simulation: PASS
    four-state reset simulation: PASS
    table clocks: PASS
    equivalence: pass in 45 s, colfax_dpd.v against the RTL
    flow gate: router violations 0, unplaced_instances 0, ..., unrouted_nets 0
    check_views: PASS

``git status`` in the clone was clean after the run.

The commits after 73efd7a change documents, run records and pictures, the
view comparison with 1.1 (``make compare-views``, run in r20), CI's
floorplan check, and the clock latency tables. The tables of this run leave
out the write clocks behind the new write gates (265 sinks on ``clk_cfg``),
since the table script took only register clocks; it now takes every macro
clock pin, as the clock report does, and the tables in the integration notes
were made with it from the same layout (306 sinks). No other file that
``make signoff`` builds from changed.

CI
--

``.ci/run`` ran on a fresh clone of commit d826550 with an empty ``HOME``
and an empty ``build/`` after the release run, with no other run beside it.
It passed in 881 s (14.7 minutes): the function checks (mutants in 297 s),
the early run on the placed DEF (518 s, most of it in mode shift, which now
times the capture cycles), the flow to the final GDS, both floorplan checks,
the flow gate and the equivalence check (31 s). The later commits change
documents and run records only.
