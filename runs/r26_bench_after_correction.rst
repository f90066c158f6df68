r26: the bench with its edge count corrected and the acknowledge at completion
==============================================================================

The bench now takes its edge count from the models after each step, the
one-line correction that run r22 found and tried in a copy, and the copy and
its patch are gone. In the same change the reference model raises the update
acknowledge when the update completes, as the specification and the
interface state, where it had raised it when the core acted. For a rate
switch the model now holds a switching state from the edge at which the core
starts the switch until the core sees the new rate, keeps transmission off
in it, and raises the acknowledge at its end. The bench branches that end
over 5 to 8 ``clk_nb`` or 9 to 12 ``clk_wb`` edges of the clock that it then
steps on. The upper bound is the specification's eight ``clk_nb`` cycles. The
specification states no lower bound, so the lower one is measured: 1,256
switches at seeds 0 to 30 took 6.45 to 8.14 ns (10 to 12 wide or 6 to 8
narrow edges), and one edge less is allowed. The extra update window that
had accepted an early acknowledge is gone.

Seeds
-----

``make bench-seeds`` on the main line (RTL of release 2.0) runs every entry
of the bench list at seeds 0 to 60 in the simulator and in Verilator, one
Verilator build for all seeds, six runs at a time::

    simulator rates,rate_at_release,switch_interrupted,switch_at_drain  61 of  61 pass  slowest   3.0 s
    verilator reset_both,pin_overlap,both_low           61 of  61 pass  slowest   2.8 s
    times: Verilator build 33 s, runs 296 s at 6 at a time
    bench seeds: PASS 1464 runs over seeds 0 to 60 (12 bench runs in the simulator and in Verilator)

=====================================  ==========================  ==========================
Bench                                  Runs passed, simulator      Runs passed, Verilator
=====================================  ==========================  ==========================
as locked for 2.0 (run r22)            668 of 732                  669 of 732
corrected, acknowledge at completion   732 of 732                  732 of 732
=====================================  ==========================  ==========================

The fault ``transmit_flag_early`` fails every run at seeds 0 and 1 (``bench
seeds: FAIL 48 of 48 runs over seeds 0 to 1 (simulator 24, Verilator 24)``),
and the sign-off fault ``transmit_flag_early_seeds`` now runs ``make
bench-seeds`` itself. ``make bench-seeds`` is one of the own checks of ``make
signoff``.

Early acknowledge
-----------------

Fault ``update_ack_early`` inverts ``rate_reached`` in the settings block, so
a rate update raises its acknowledge one cycle after the switch starts (the
class of control mutant 104 of release 1.1). The whole bench fails on it,
in the rates run alone and in both simulators::

    BENCH FAIL 29794927 core reset just after a switch to narrow started at the drain end
    (ramp 58, clk_cfg edge 1.432 ns after the start): STATUS 00000004, expected narrow,
    configured, out of reset and idle

Without the sequence ``switch_at_drain`` the bench passes on the fault: all
twelve runs at seed 1, and all 1,464 runs at seeds 0 to 60 with that
sequence left out of the rates run. The model's acknowledge is right, but no
other compared switch shows the difference at the port. Each such switch
starts within about 2 ns of the ``clk_cfg`` edge that requested it and ends
before the next one, so the early and the correct acknowledge reach
``clk_cfg`` at the same edge. The switches that start at other phases happen
while the models are set aside or with transmit off. Comparing outputs
therefore catches an early acknowledge only where a switch's start is placed
just before a ``clk_cfg`` edge, as ``switch_at_drain`` does. This is listed
as a weakness: a compared sequence with an overtaken update that carries a
rate switch, its start placed before a ``clk_cfg`` edge, would catch it
without the reset of ``switch_at_drain``, and none was written.
