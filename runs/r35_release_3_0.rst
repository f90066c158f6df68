r35: release 3.0 from a fresh clone under the release bars
==========================================================

Commit 345eca5 was cloned afresh beside the checkout, so that the sign-off
command found the lock, with ``build/`` linked to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release`` ran there in 3,780 s. The later
commits change documents and run records only, none of the flow's inputs.

The sign-off command passed under the release bars::

    PASS  lock         3 of 3 items passed
    PASS  faults       23 of 23 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS colfax_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report gives ``release: true``. The own checks passed except the goal
check, so ``make signoff`` ended with exit 2::

    clock_report: PASS wide ss, datapath+egress 368.0 ps insertion and 43.9 ps skew, cfg 321.5 ps insertion and 26.9 ps skew, limits 380 and 60 ps
    clock_report: FAIL ss wide clk_wb datapath+egress insertion 368.0 ps over 360 ps
    clock slew: PASS 9 reports, every clock pin within its limit
    clock-switch proof: PASS (14 proofs and miters as required, 136 s)
    bench seeds: PASS 1464 runs over seeds 0 to 60 (12 bench runs in the simulator and in Verilator)
    gate copies: PASS, 10 copies folded into their originals
    sign-off: colfax_dpd_own_checks failed, see build/signoff/colfax_dpd_own_checks.log

The views, their check, the flat top and the clock tables passed (exit 0).
The final DEF and the abstract are byte-identical to those of run r34, so
the flow rebuilds the layout exactly from the committed files.

Release 3.0 is therefore signed off by the sign-off command and by every
own check but one: the clock insertion goal of 360 ps, missed at 368.0 ps
and listed in ``signoff/pending``. The sign-off command does not judge the
project's own open items, so its PASS under the release bars does not cover
that goal.

A dry run of ``.ci/run`` on a fresh clone of dfc591d with a minimal
environment passed in 1,448 s, while the sign-off run of r34 loaded the
machine.
