r29: whole sign-off of the 2.1 layout
=====================================

Two whole runs of ``signoff run signoff/colfax_dpd_eco21.toml`` at eight
jobs, the first with ``--record``.

The first run read the first 2.1 layout, whose routing had cut metal from
the tap-enable nets (run r27). Every check passed but ``goals``, which named
the setup figure ``setup_slack_wide_ss_ns``; the command writes the corner in
capitals (``setup_slack_wide_SS_ns``), and the goal was renamed. Its figures
were recorded in ``runs/signoff.csv`` (18 rows for ``colfax_dpd_eco21``). It
took 2,666 s, the equivalence check with the patched RTL's synthesis 998 s.

The second run read the layout with the cut pieces given back, the one that
release 2.1 carries::

    PASS  frozen       5 of 5 items passed, 602 s
    PASS  equiv        6 of 6 items passed, 705 s
    PASS  slack        54 of 54 items passed, 822 s
    PASS  routing      6 of 6 items passed, 1417 s
    PASS  drc          3 of 3 items passed, 2499 s
    PASS  mutants      2 of 2 items passed, 2535 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  faults       5 of 5 items passed, 352 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS colfax_dpd_eco21: 31 passed; not applicable: antenna, rebuilt, levels

=================================  =================  =================  ==============================
Figure                             2.0 (run r20)      2.1 (this run)     Goal of 2.1
=================================  =================  =================  ==============================
setup, wide, SS / TT / FF          +28.5 / +144.9 /   +28.5 / +145.2 /   at least +25 ps at SS
                                   +203.4 ps          +203.2 ps
setup, narrow and shift, SS        +224.1, +522.5 ps  +223.9, +522.5 ps  at least 0
hold, every mode, FF / TT / SS     +10.8 / +19.2 /    +10.8 / +19.2 /    at least 6 ps
                                   +33.4 ps           +33.4 ps
power at the workload (TT)         204.3 mW           204.3 mW           at most 216.7 mW (estimate)
register-file power                156.4 mW           156.4 mW           at most 164.3 mW (estimate)
static drop                        1.75%              1.75% (12.3 mV)    at most 2% (estimate)
cells added, removed, moved        --                 0, 0, 0            40, 40, 0 at most
nets rerouted                      --                 26                 120 at most
placed cells                       83,045             83,045             --
mutants, all and control           28 of 30,          29 of 30,          26 of 30, 14 of 20
                                   15 of 20           17 of 20
=================================  =================  =================  ==============================

The 2.1 control survivors are 90 (``core_hold_q`` read as 0 in the wide
enable's next state), 96 (bit 2 of the stretch count inverted, 97 in the 2.0
draw) and 109 (``switching`` not set when an update starts, in the settings
block); the all-draw survivor is 10 (the shaping table's write gate held
open). Mutants 90 and 96 are settled by the clock-switch proof (run r28).
Mutant 109 keeps the settings block's switching flag low, so a rate update
is acknowledged as soon as it starts: the class of the early acknowledge
that comparing outputs does not see (run r26). It has no test, and is listed
as a weakness. Mutant 10 is caught by the table clock check (fault
``write_gate_always_open``).

The own checks of the 2.1 layout passed before the run (run r27), and the
views' check (``make eco21-check-views``) passed after it.
