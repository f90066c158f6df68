r32: make signoff of the main line after 2.1, from a fresh clone
================================================================

Commit aaaf113, which adds the sequence ``ack_at_drain`` and the fault
``update_ack_early_plain`` (run r31) to release 2.1, was cloned afresh with
``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` was run there. It rebuilt the 2.0 layout from
synthesis and the 2.1 change, and ran both sign-off configurations under the
release bars with every own check and the views' checks. The 2.1 layout and
views were made by hand in the same clone while the 2.0 sign-off ran, and
``make signoff`` found them up to date. The whole run took 128 minutes.

The clone lay outside the folder that holds the lock, so the lock check of
both runs was not applicable. ``signoff lock`` on the main line passes
(``LOCK PASS``).

The 2.0 and 2.1 final DEF and netlist and the abstract are byte-identical to
those of run r30, and so to release 2.0 and 2.1.

2.0
---

::

    PASS  bench        18 of 18 items passed, 732 s
    PASS  mutants      2 of 2 items passed, 2121 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       19 of 19 items passed, 245 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS colfax_dpd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

    clock-switch proof: PASS (14 proofs and miters as required, 119 s)
    table clocks: PASS
    bench seeds: PASS 1464 runs over seeds 0 to 60 (12 bench runs in the simulator and in Verilator)
    flow gate: PASS
    check_views: PASS
    flat top: PASS

The faults group holds 19 faults, ``update_ack_early_plain`` among them. The
mutant survivors are those of run r30 (10, 23, 90, 94, 95, 97 and 106;
93.3% and 75% of the draws).

2.1
---

::

    PASS  mutants      2 of 2 items passed, 1948 s
    PASS  rtl          7 of 7 items passed, 2849 s
    PASS  goals        16 of 16 items passed, 0 s
    PASS  faults       5 of 5 items passed, 185 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS colfax_dpd_eco21: 30 passed; not applicable: lock, antenna, rebuilt, levels

    compare_clocks: PASS, insertion (min, mean, max) and skew within 2.0 ps
    table clocks: PASS
    enable slack: PASS, 40 ends, worst setup slack 107.8 ps, floor 100 ps
    compare_views: PASS
    sign-off: colfax_dpd and colfax_dpd_eco21 signed off, every own check passed

Every figure equals that of run r30: setup wide +28.5 ps at SS, hold
+10.8 ps at FF, 204.3 mW, drop 1.75%, 0 cells added, removed or moved, 26
nets rerouted. The mutant survivors are again 10, 90, 96 and 109 (96.7% and
85%), as run r31 expected for 109.

CI
--

``.ci/run`` on a fresh clone of commit 0312560 (r31's record on top of the
same sources), with an empty environment and HOME, passed in 987 s while
this run built its layout.
