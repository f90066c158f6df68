r22: the bench at other seeds
=============================

The sign-off bench check runs each entry of the design's bench list once, at
the bench's default seed (1). This run took every one of the twelve entries
through seeds 0 to 60 in the simulator, on the RTL of release 2.0 (commit
73efd7a, unchanged since), with ``make bench-seeds``. It ran at eight jobs and took
2 minutes 21 seconds. 668 of the 732 runs passed::

    workload        61 of  61 pass
    narrow          60 of  61 pass  failing seeds: 10
    transmit        55 of  61 pass  failing seeds: 9 15 26 30 34 47
    enables         61 of  61 pass
    gaps            61 of  61 pass
    delays          61 of  61 pass
    reset_core      61 of  61 pass
    reset_cfg       61 of  61 pass
    reset_both      32 of  61 pass  failing seeds: 2 3 4 5 6 8 12 13 17 19 20 21 22 23 26 29 31 32 33 35 38 42 43 46 47 53 54 56 59
    full_scale      61 of  61 pass
    registers       61 of  61 pass
    rates           33 of  61 pass  failing seeds: 2 3 7 8 10 13 15 16 17 18 19 20 25 26 28 29 31 33 35 36 39 47 49 50 56 57 58 59
    bench seeds: FAIL 64 of 732 runs over seeds 0 to 60

Seed 1 passes every run, as in sign-off. Failures are of three kinds. In
the rates runs, and in seeds 5 and 38 of the reset runs, the design shows east valid
data where every remaining model candidate expects none. In the transmit and
narrow runs the update-overtaken case (design review, case 26) fails the
same way. In the other 27 reset runs the bench stops on an empty list of model
candidates ("access through a null handle") instead of reporting a mismatch.
The same 63 runs fail in the second simulator (Verilator, one build of the
bench run at each seed), and narrow seed 10 passes there. A spot check of seeds 2 to 5 and
7 to 10 on the RTL of release 1.1 (its merged sources) failed in the same
runs at the same model edges, and on release 1.0 (with its own bench) the
rates and reset runs failed at some of them, so none of this is new in 2.0.

Cause
-----

The fault is in the bench's bookkeeping, not in the design. The bench counts
rising edges of the clock that its rate flag selects (``dp_edges``) and
places every expected event in a window on that count, while its models
step on the falling edges of the same clock and keep their own count. The
two counts agree until the rate flag changes between a rising and a falling
edge, at a live rate switch, an update that switches, a reset of both sides
or a settling of the models. One edge is then counted by one side only, and
the difference stays for the rest of the run and adds up over such events
(from -3 to +2 edges in the runs traced), which shifts
every later window by that much:

* Update overtaken (transmit and narrow runs). The window for the
  acknowledge's fall is three edges wide and centred on the design's edge
  only when the difference is 0. Of the 177 instances of the case in seeds 0
  to 60, the seven with a difference of 2 fail and the 170 with a difference
  of 1 or less pass. The design keeps transmit off until the acknowledge has
  fallen, as the specification (section Transmit, updates and rate) requires, and the last
  ``UPDATE`` read of 1 comes before the first east valid.
* Rates, early failures (model edges 4,675 to 5,784). With a difference of
  -1 after the live switch to narrow, the first ``clk_cfg`` edge after the
  design's acknowledge comes before the falling edge at which the models
  raise theirs, so the bench counts one synchronizer edge too few; seeds with
  that edge less than half a narrow period after the acknowledge fail, and
  those with more pass. With +2 after the switch back to wide, the windows
  fall two edges early.
* Rates, late failures, and the reset runs. With a difference of +1, a reset
  of both sides whose pins rise in the low half of ``clk_wb`` asks for a
  release window of one edge that the models have already passed, and the
  list of candidates is emptied without a report. The next start of the
  models restarts one at edge 0, thousands of edges behind, and the first
  east valid of the design then fails, or the bench stops on the empty list.
  In reset seeds 5 and 38 the difference reaches -3, and the last
  transmit-enable window starts three edges after the design's edge.

Check
-----

``tests/bench/edge_count_realign.patch`` sets the rising-edge count to the
models' count after each model step, which is the bench's own convention at
the start of a run and widens no window. ``make bench-seeds-realigned``
applies it to a copy of the bench and runs the same 732 runs: all pass
(2 minutes 12 seconds). The 64 runs that failed in either simulator also pass
with the correction in Verilator. With the transmit-flag fault of the fault
list planted in the RTL, the corrected bench fails all 36 runs of seeds 0 to
2, so the corrected bench still catches it (sign-off fault
``transmit_flag_early_seeds``).

What stays open
---------------

The bench is locked, so it still fails at those seeds, and ``make
bench-seeds`` stays failing as a listed miss. The correction belongs in the
bench itself. ``make bench-seeds-realigned`` is one of the project's own
checks in ``make signoff``; it is not part of continuous integration.

Later
-----

The correction was made in the bench itself and the copy, its patch and
``make bench-seeds-realigned`` were removed (run r26).
