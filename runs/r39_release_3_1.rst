r39: release 3.1 from a fresh clone under the release bars
==========================================================

Commit 7596b41 was cloned afresh beside the checkout, so that the sign-off
command found the lock, with ``build/`` linked to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release`` ran there in 2,898 s, beside a dry
run of ``.ci/run``. The later commits change run records and documents only,
none of the flow's inputs.

The sign-off command passed under the release bars, with ``signoff/pending``
holding no item, 29 planted faults among them the three of the flow gate and
the three that take the 3.1 mends out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 118 s
    PASS  gatesim      24 of 24 items passed, 1040 s
    PASS  mutants      2 of 2 items passed, 1240 s
    PASS  faults       29 of 29 items passed, 332 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS colfax_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report gives ``release: true`` and nothing not run. Every own check
passed, the 3.0 goals among them, and so did the views, their check, the
flat top and the clock tables; ``make signoff`` ended with exit 0::

    clock_report: PASS wide ss, datapath+egress 351.8 ps insertion and 44.7 ps skew, cfg 296.1 ps insertion and 23.2 ps skew, limits 360 and 45 ps, all 88 macro clock pins counted
    clock slew: PASS 9 reports, every clock pin within its limit
    clock-switch proof: PASS (14 proofs and miters as required, 71 s)
    update handshake: PASS 36 runs (core reset sweeps, resets through a held acknowledge and one-write updates, TAPS 5 and 2, Verilator and the simulator)
    bench seeds: PASS 1464 runs over seeds 0 to 60 (12 bench runs in the simulator and in Verilator)
    equivalence: pass in 21 s, colfax_dpd.v against the RTL
    enable slack: PASS, 40 ends, worst setup slack 143.6 ps, floor 100 ps
    flow gate: PASS
    flat top: PASS
    check_views: PASS
    sign-off: colfax_dpd signed off, every own check passed

The final DEF (SHA-256 85a3b8d1...) and the abstract (2da19756...) are
byte-identical to those of run r38, and the CI clone's final DEF is the same,
so the flow rebuilds the layout exactly from the committed files.

The dry run of ``.ci/run`` on a fresh clone of 7596b41, with a minimal
environment and an empty ``HOME``, passed in 684 s while the release run
loaded the machine. It now runs the update handshake check as well.

The second netlist (``make robustness``, the sources without the 2.1 change)
was built with the same flow in the checkout after the release run: 350.8 ps
of insertion and 40.4 ps of skew in wide at SS, 349.8 ps and 40.4 ps in
narrow, within the 3.0 goals.

Release 3.1 is therefore signed off by the sign-off command under the
release bars and by every own check, at every 3.0 goal. Its skew margin
against the goal is 0.3 ps (run r38).
