r37: release 3.0 from a fresh clone under the release bars, with the revised clock stage
========================================================================================

Commit a990539 was cloned afresh beside the checkout, so that the sign-off
command found the lock, with ``build/`` linked to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release`` ran there in 3,631 s, beside a dry
run of ``.ci/run``. The later commits change run records and documents only,
none of the flow's inputs.

The sign-off command passed under the release bars, with ``signoff/pending``
holding no item::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       23 of 23 items passed, 307 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS colfax_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report gives ``release: true`` and nothing not run. Every own check
passed, the 3.0 goals among them, and so did the views, their check, the
flat top and the clock tables; ``make signoff`` ended with exit 0::

    clock_report: PASS wide ss, datapath+egress 353.8 ps insertion and 40.4 ps skew, cfg 297.2 ps insertion and 18.4 ps skew, limits 360 and 45 ps, all 88 macro clock pins counted
    clock_report: PASS narrow ss, datapath+egress 352.8 ps insertion and 40.4 ps skew, cfg 297.2 ps insertion and 18.4 ps skew, limits 360 and 45 ps, all 88 macro clock pins counted
    clock slew: PASS 9 reports, every clock pin within its limit
    clock-switch proof: PASS (14 proofs and miters as required, 128 s)
    bench seeds: PASS 1464 runs over seeds 0 to 60 (12 bench runs in the simulator and in Verilator)
    gate copies: PASS, 10 copies folded into their originals
    equivalence: pass in 32 s, colfax_dpd.v against the RTL
    enable slack: PASS, 40 ends, worst setup slack 141.6 ps, floor 100 ps
    flat top: PASS
    check_views: PASS
    sign-off: colfax_dpd signed off, every own check passed

The final DEF (SHA-256 938abea8...) and the abstract (aea10204...) are
byte-identical to those of run r36, and the CI clone's final DEF is the same,
so the flow rebuilds the layout exactly from the committed files.

The dry run of ``.ci/run`` on a fresh clone of a990539, with a minimal
environment and an empty ``HOME``, passed in 942 s while the release run
loaded the machine.

Release 3.0 is therefore signed off by the sign-off command under the
release bars and by every own check, at every 3.0 goal.
